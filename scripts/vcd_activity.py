#!/usr/bin/env python3
import argparse
import re
import sys

VAR_PATTERN = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


def bit_names(name, width, msb, lsb):
    if msb is None:
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    msb = int(msb)
    lsb = int(lsb) if lsb is not None else msb
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def main():
    parser = argparse.ArgumentParser(description="toggle rate and duty of every bit under one scope, over the whole dump")
    parser.add_argument("vcd")
    parser.add_argument("scope", help="dotted path of the design under the bench, such as clu_tb.dut")
    parser.add_argument("output")
    args = parser.parse_args()

    # HEADER
    stack = []
    signals = {}
    timescale_ns = None
    with open(args.vcd) as dump:
        header = []
        for line in dump:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"vcd_activity: {args.vcd} has no end of definitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", text)
        if not match:
            sys.exit(f"vcd_activity: {args.vcd} has no timescale")
        scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        timescale_ns = int(match.group(1)) * scale
        prefix = args.scope.split(".")
        for line in header:
            stripped = line.strip()
            if stripped.startswith("$scope"):
                stack.append(stripped.split()[2])
            elif stripped.startswith("$upscope"):
                stack.pop()
            elif stripped.startswith("$var"):
                if stack[: len(prefix)] != prefix:
                    continue
                found = VAR_PATTERN.match(stripped)
                if not found:
                    continue
                width, code, name, msb, lsb = found.groups()
                path = ".".join(stack[len(prefix):] + [name])
                names = bit_names(path, int(width), msb, lsb)
                signals.setdefault(code, []).append(names)

        if not signals:
            sys.exit(f"vcd_activity: nothing under {args.scope} in {args.vcd}")

        # VALUE CHANGES
        width_of = {code: len(lists[0]) for code, lists in signals.items()}
        value = {}
        toggles = {code: [0] * width_of[code] for code in signals}
        high = {code: [0] * width_of[code] for code in signals}
        since = {}
        start = None
        now = 0

        def change(code, bits, time):
            old = value.get(code)
            width = width_of[code]
            if len(bits) < width:
                pad = "0" if bits[0] == "1" else bits[0]
                bits = pad * (width - len(bits)) + bits
            elif len(bits) > width:
                bits = bits[-width:]
            if old is not None:
                elapsed = time - since[code]
                counts = toggles[code]
                highs = high[code]
                for index in range(width):
                    before = old[index]
                    if before == "1":
                        highs[index] += elapsed
                    after = bits[index]
                    if before != after and before in "01" and after in "01":
                        counts[index] += 1
            value[code] = bits
            since[code] = time

        for line in dump:
            if not line or line[0] in "$ \n":
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in signals:
                    change(code, head.lower(), now)
            elif head in "bB":
                bits, code = line[1:].split()
                if code in signals:
                    change(code, bits.lower(), now)

    if start is None or now <= start:
        sys.exit(f"vcd_activity: {args.vcd} spans no time")

    # RESULTS
    span = now - start
    with open(args.output, "w") as out:
        out.write(f"# window_ns {start * timescale_ns:.3f} {now * timescale_ns:.3f}\n")
        for code, lists in signals.items():
            bits = value.get(code)
            counts = toggles[code]
            highs = high[code]
            for index in range(width_of[code]):
                if bits is not None and bits[index] == "1":
                    highs[index] += now - since[code]
                density = counts[index] / (span * timescale_ns)
                duty = highs[index] / span
                for names in lists:
                    out.write(f"{names[index]} {density:.6g} {duty:.6g}\n")


if __name__ == "__main__":
    main()
