"""Show that two sign-off configurations judge the same design, bench and models, file for file.

The bench and mutant runs of a configuration depend on its design description, every file that the description
names, and the models that the configuration's macros name. Where all of those are the same files with the same
content, the runs of one configuration stand for the other's.
"""
import hashlib
import json
import sys
import tomllib


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def named_files(node):
    """Every string under the design description's file lists."""
    found = []
    if isinstance(node, dict):
        for key, value in node.items():
            if key in ("files", "inc", "data", "models") and isinstance(value, list):
                found += [item for item in value if isinstance(item, str)]
            else:
                found += named_files(value)
    elif isinstance(node, list):
        for item in node:
            found += named_files(item)
    return found


def inputs(config_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    if "design" not in config:
        raise ValueError(f"{config_path} names no design")
    files = {config["design"]}
    with open(config["design"]) as stream:
        files |= set(named_files(json.load(stream)))
    for macro in config.get("macro", []):
        files |= set(macro.get("model", []))
    for bench in config.get("extra_bench", []):
        files |= set(bench.get("files", []))
    return config["design"], {path: digest(path) for path in sorted(files)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_bench.py JUDGED.toml STANDING_FOR.toml")
    failures = []
    try:
        design_a, files_a = inputs(sys.argv[1])
        design_b, files_b = inputs(sys.argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"SAME BENCH FAIL: {error}")
        sys.exit(1)
    if design_a != design_b:
        failures.append(f"design descriptions differ: {design_a} and {design_b}")
    for path in sorted(set(files_a) | set(files_b)):
        if path not in files_a or path not in files_b:
            failures.append(f"{path} is named by one configuration only")
        elif files_a[path] != files_b[path]:
            failures.append(f"{path} differs")
    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        print(f"SAME BENCH FAIL: {sys.argv[1]} and {sys.argv[2]} differ in {len(failures)} inputs")
        sys.exit(1)
    print(f"SAME BENCH PASS: {sys.argv[1]} and {sys.argv[2]} name the same {len(files_a)} files, "
          f"design {design_a}")


if __name__ == "__main__":
    main()
