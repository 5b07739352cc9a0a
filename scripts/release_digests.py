"""Hold the built final layouts of earlier releases to the SHA-256 digests of their release records."""
import csv
import hashlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: release_digests.py RECORDS.csv [RELEASE ...]")
    with open(sys.argv[1], newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"DIGESTS FAIL: {sys.argv[1]} holds no release")
    wanted = sys.argv[2:]
    for release in wanted:
        if not any(row["release"] == release for row in rows):
            sys.exit(f"DIGESTS FAIL: {sys.argv[1]} holds no record of release {release}")
    if wanted:
        rows = [row for row in rows if row["release"] in wanted]
    failures = 0
    for row in rows:
        try:
            found = digest(row["file"])
        except OSError as error:
            print(f"FAIL  release {row['release']} {row['file']}: {error.strerror}")
            failures += 1
            continue
        expected = row["sha256"].strip().lower()
        if len(expected) != 64:
            print(f"FAIL  release {row['release']} {row['file']}: the record's digest is not a SHA-256")
            failures += 1
        elif found != expected:
            print(f"FAIL  release {row['release']} {row['file']}: {found[:12]} built, {expected[:12]} recorded")
            failures += 1
        else:
            print(f"PASS  release {row['release']} {row['file']} {found[:12]}")
    if failures:
        print(f"DIGESTS FAIL: {failures} of {len(rows)} files differ from their release records")
        sys.exit(1)
    print(f"DIGESTS PASS: {len(rows)} files equal their release records")


if __name__ == "__main__":
    main()
