#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|R|L)$")
FLAVOUR_MARK = "_ASAP7_75t_*"
THRESHOLD_LAYER = re.compile(r"^(?:SLVT|LVT|RVT)[NP]$")
NUMBER = re.compile(r"^[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')

HEADER_ORDER = ["CLASS", "SIZE", "SITE", "SYMMETRY", "ORIGIN", "FOREIGN"]
MACRO_STATEMENTS = {"CLASS", "FIXEDMASK", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE",
                    "POWER", "PROPERTY"}
PIN_STATEMENTS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
                  "MUSTJOIN", "PROPERTY"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "PATH", "VIA"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "CLEARANCEMEASURE", "USEMINSPACING", "MANUFACTURINGGRID", "FIXEDMASK", "MAXVIASTACK"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class ParseError(Exception):
    pass


def number_text(value):
    return format(value, "g") if isinstance(value, float) else value


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def statement_text(statement):
    return " ".join(number_text(token) for token in statement)


# LEF READING
class LefReader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1") as handle:
            self.text = handle.read()
        self.tokens = []
        for match in LEF_TOKEN.finditer(self.text):
            if not match.group().startswith("#"):
                self.tokens.append((match.group(), match.start()))
        self.index = 0
        self.own_suffix = ""

    def fail(self, message, index=None):
        index = self.index if index is None else index
        position = self.tokens[min(index, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index + offset][0]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def normal(self, token):
        if NUMBER.match(token):
            return float(token)
        if self.own_suffix and token.endswith(self.own_suffix):
            return token[: -len(self.own_suffix)] + FLAVOUR_MARK
        return token

    def statement(self, stops=("END", "MACRO", "PIN", "OBS", "PORT")):
        keyword = self.take().upper()
        words = [keyword]
        while True:
            token = self.take()
            if token == ";":
                return tuple(words)
            if token.upper() in stops:
                self.fail(f"{keyword} statement has no ';'", self.index - 1)
            words.append(self.normal(token))

    def skip_to_end(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.index += 1
        self.index += 2

    def read(self, macros, layer_types):
        while self.index < len(self.tokens):
            keyword = self.peek().upper()
            if keyword == "MACRO":
                name, macro = self.macro()
                if name in macros and macros[name][0] != macro:
                    self.fail(f"macro {name} is defined again with other contents (first in {macros[name][1]})")
                macros.setdefault(name, (macro, self.path))
            elif keyword == "END" and self.peek(1).upper() == "LIBRARY":
                self.index += 2
                if self.index < len(self.tokens):
                    self.fail("text after END LIBRARY")
            elif keyword in NAMED_BLOCKS:
                name = self.peek(1)
                start = self.index
                self.skip_to_end(name)
                if keyword == "LAYER":
                    block = [token for token, _ in self.tokens[start:self.index]]
                    if "TYPE" in block:
                        layer_types[name] = block[block.index("TYPE") + 1].upper()
            elif keyword in PLAIN_BLOCKS:
                self.skip_to_end(self.peek())
            elif keyword == "BEGINEXT":
                while self.take() != "ENDEXT":
                    pass
            elif keyword in LIBRARY_STATEMENTS:
                self.statement(stops=("END", "MACRO"))
            else:
                self.fail(f"unexpected '{self.peek()}'")

    def geometry(self, allow_class):
        """Shapes up to the next END, each as (layer, width, shape)."""
        shapes = []
        port_class = ()
        layer = None
        width = None
        while self.peek().upper() != "END":
            keyword = self.peek().upper()
            if keyword == "LAYER":
                layer = self.statement()[1:]
                width = None
            elif keyword == "WIDTH":
                width = self.statement()[1:]
            elif keyword == "CLASS" and allow_class:
                port_class = self.statement()
            elif keyword in SHAPE_STATEMENTS:
                shape = list(self.statement())
                if layer is None and keyword != "VIA":
                    self.fail(f"{keyword} before any LAYER", self.index - 1)
                corners = shape[-4:]
                if keyword == "RECT" and len(shape) in (5, 7) and all(isinstance(value, float) for value in corners):
                    x1, y1, x2, y2 = corners
                    shape[-4:] = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                shapes.append((layer if keyword != "VIA" else (), width or (), tuple(shape)))
            else:
                self.fail(f"unexpected '{self.peek()}' in a shape list")
        self.index += 1
        return port_class, shapes

    def pin(self):
        self.take()
        raw_name = self.take()
        attributes = []
        ports = []
        while not (self.peek() == "END" and self.peek(1) == raw_name):
            keyword = self.peek().upper()
            if keyword == "PORT":
                self.take()
                port_class, shapes = self.geometry(allow_class=True)
                ports.append((port_class, tuple(sorted(shapes, key=repr))))
            elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                attributes.append(self.statement())
            else:
                self.fail(f"unexpected '{self.peek()}' in pin {raw_name}")
        self.index += 2
        return self.normal(raw_name), {"attributes": attributes, "ports": sorted(ports, key=repr)}

    def macro(self):
        self.take()
        name = self.take()
        suffix = FLAVOUR_SUFFIX.search(name)
        self.own_suffix = suffix.group() if suffix else ""
        header = []
        pins = {}
        obstructions = []
        while not (self.peek() == "END" and self.peek(1) == name):
            keyword = self.peek().upper()
            if keyword == "PIN":
                pin_name, pin = self.pin()
                if pin_name in pins:
                    self.fail(f"pin {pin_name} is defined twice in {name}")
                pins[pin_name] = pin
            elif keyword == "OBS":
                self.take()
                obstructions.extend(self.geometry(allow_class=False)[1])
            elif keyword == "DENSITY":
                start = self.index
                while self.take().upper() != "END":
                    pass
                header.append(tuple(self.normal(token) for token, _ in self.tokens[start:self.index]))
            elif keyword in MACRO_STATEMENTS:
                header.append(self.statement())
            else:
                self.fail(f"unexpected '{self.peek()}' in macro {name}")
        self.index += 2
        self.own_suffix = ""
        return name, {"header": header, "pins": pins, "obstructions": obstructions}


def read_lefs(paths):
    macros = {}
    layer_types = {}
    for path in paths:
        reader = LefReader(path)
        reader.read(macros, layer_types)
    return {name: macro for name, (macro, _) in macros.items()}, layer_types


# FOOTPRINT COMPARISON
def shape_text(shape):
    layer, width, statement = shape
    words = []
    if layer:
        words.append(statement_text(layer))
    if width:
        words.append("WIDTH " + statement_text(width))
    words.append(statement_text(statement))
    return " ".join(words)


def list_difference(what, start, final, text):
    if start == final:
        return None
    start_only = sorted((collections.Counter(start) - collections.Counter(final)).elements(), key=repr)
    final_only = sorted((collections.Counter(final) - collections.Counter(start)).elements(), key=repr)
    start_text = text(start_only[0]) if start_only else "nothing more"
    final_text = text(final_only[0]) if final_only else "nothing more"
    return f"{what}: start has {start_text}, final has {final_text}"


def by_keyword(statements):
    groups = collections.defaultdict(list)
    for statement in statements:
        groups[statement[0]].append(statement)
    return {keyword: sorted(group, key=repr) for keyword, group in groups.items()}


def footprint_difference(start, final, threshold_layers):
    start_header = by_keyword(start["header"])
    final_header = by_keyword(final["header"])
    keywords = HEADER_ORDER + sorted((set(start_header) | set(final_header)) - set(HEADER_ORDER))
    for keyword in keywords:
        found = list_difference(keyword, start_header.get(keyword, []), final_header.get(keyword, []), statement_text)
        if found:
            return found

    if set(start["pins"]) != set(final["pins"]):
        only_start = sorted(set(start["pins"]) - set(final["pins"]))
        only_final = sorted(set(final["pins"]) - set(start["pins"]))
        return f"pins only in start: {' '.join(only_start) or 'none'}, only in final: {' '.join(only_final) or 'none'}"
    for pin_name in sorted(start["pins"]):
        start_pin = start["pins"][pin_name]
        final_pin = final["pins"][pin_name]
        start_attributes = by_keyword(start_pin["attributes"])
        final_attributes = by_keyword(final_pin["attributes"])
        for keyword in sorted(set(start_attributes) | set(final_attributes)):
            found = list_difference(f"pin {pin_name} {keyword}", start_attributes.get(keyword, []),
                                    final_attributes.get(keyword, []), statement_text)
            if found:
                return found
        if len(start_pin["ports"]) != len(final_pin["ports"]):
            return f"pin {pin_name}: {len(start_pin['ports'])} ports against {len(final_pin['ports'])}"
        for start_port, final_port in zip(start_pin["ports"], final_pin["ports"]):
            found = (list_difference(f"pin {pin_name} port class", [start_port[0]], [final_port[0]], statement_text)
                     or list_difference(f"pin {pin_name} shape", start_port[1], final_port[1], shape_text))
            if found:
                return found

    def kept(shapes):
        return sorted((shape for shape in shapes if not (shape[0] and shape[0][0] in threshold_layers)), key=repr)

    return list_difference("OBS shape", kept(start["obstructions"]), kept(final["obstructions"]), shape_text)


# DEF COMPONENTS
def read_components(path):
    components = {}
    masters = {}
    design = None
    declared = None
    pending = []
    with open(path, encoding="latin-1") as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise ParseError(f"{path}:{line_number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                if pending:
                    raise ParseError(f"{path}:{line_number}: component before END COMPONENTS has no ';'")
                break
            if not pending and words and words[-1] == ";" and words.count(";") == 1:
                statements = [words]
            else:
                statements = []
                for word in words:
                    pending.append(word)
                    if word == ";":
                        statements.append(pending)
                        pending = []
            for statement in statements:
                if len(statement) < 4 or statement[0] != "-" or statement[2] in ("+", ";") or "-" in statement[1:]:
                    raise ParseError(f"{path}:{line_number}: unreadable component '{' '.join(statement)}'")
                name = statement[1]
                if name in components:
                    raise ParseError(f"{path}:{line_number}: instance {name} appears twice")
                master = masters.setdefault(statement[2], statement[2])
                components[name] = master
        else:
            if declared is None:
                raise ParseError(f"{path}: no COMPONENTS section")
            raise ParseError(f"{path}: no END COMPONENTS")
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} instances, {len(components)} read")
    if not components:
        raise ParseError(f"{path}: no components read")
    return design, components


# CHECK
def check(args, lines):
    for path in [args.start, args.final] + args.lef:
        if not os.path.isfile(path):
            raise ParseError(f"{path} does not exist")
    start_design, start = read_components(args.start)
    final_design, final = read_components(args.final)
    macros, layer_types = read_lefs(args.lef)
    lines.append(f"start DEF {args.start}: design {start_design}, {len(start)} instances")
    lines.append(f"final DEF {args.final}: design {final_design}, {len(final)} instances")
    lines.append(f"LEF read: {' '.join(args.lef)} ({len(macros)} macros)")
    if not macros:
        raise ParseError("the LEFs hold no macro")

    # Implant layers only: a routing layer by one of these names must never be skipped.
    threshold_layers = {name for name in layer_types if THRESHOLD_LAYER.match(name)}
    threshold_layers |= {shape[0][0] for macro in macros.values() for shape in macro["obstructions"]
                         if shape[0] and THRESHOLD_LAYER.match(shape[0][0])}
    for name in sorted(threshold_layers):
        if layer_types.get(name, "IMPLANT") != "IMPLANT":
            raise ParseError(f"layer {name} is {layer_types[name]} in the technology LEF, not an implant")
    lines.append("threshold-voltage layers left out of OBS: " + (" ".join(sorted(threshold_layers)) or "none"))

    failures = []
    if start_design != final_design:
        failures.append(f"designs differ: {start_design} against {final_design}")
    only_start = sorted(set(start) - set(final))
    only_final = sorted(set(final) - set(start))
    for names, where, other in ((only_start, "start", "final"), (only_final, "final", "start")):
        if names:
            shown = " ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            lines.append(f"FAIL instances of the {where} DEF missing from the {other} DEF: {len(names)} ({shown})")
            failures.append(f"{plural(len(names), 'instance')} of the {where} DEF missing from the {other} DEF")

    pairs = collections.Counter()
    outside_lef = collections.Counter()
    for name, start_master in start.items():
        final_master = final.get(name)
        if final_master is None:
            continue
        if start_master != final_master:
            pairs[(start_master, final_master)] += 1
        elif start_master not in macros:
            outside_lef[start_master] += 1

    failed_pairs = 0
    for (start_master, final_master), count in sorted(pairs.items()):
        missing = [master for master in (start_master, final_master) if master not in macros]
        if missing:
            difference = f"{' and '.join(missing)} in no LEF read, so the master must not change"
        else:
            difference = footprint_difference(macros[start_master], macros[final_master], threshold_layers)
        verdict = f"FAIL {difference}" if difference else "PASS"
        lines.append(f"{start_master} -> {final_master}  {plural(count, 'instance')}  {verdict}")
        failed_pairs += bool(difference)
    if failed_pairs:
        failures.append(f"{failed_pairs} of {len(pairs)} pairs differ")

    for master, count in sorted(outside_lef.items()):
        lines.append(f"unchanged, in no LEF read: {master}  {plural(count, 'instance')}")

    swapped = sum(pairs.values())
    if failures:
        return f"FAIL footprints: {', '.join(failures)} ({plural(swapped, 'instance')} swapped)"
    return f"PASS footprints: {len(pairs)} pairs, {swapped} instances swapped"


def main():
    parser = argparse.ArgumentParser(description="footprints of the masters swapped between two DEFs of one level")
    parser.add_argument("--start", required=True, help="DEF before the swap")
    parser.add_argument("--final", required=True, help="DEF after the swap")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, then the cell LEFs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    try:
        if not args.lef:
            raise ParseError("no LEF given")
        summary = check(args, lines)
    except (ParseError, OSError, UnicodeError) as error:
        summary = f"FAIL footprints: {error}"
    lines.append(summary)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(summary)
    return 0 if summary.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
