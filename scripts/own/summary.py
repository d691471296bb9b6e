#!/usr/bin/env python3
import os
import sys


def main():
    folder = sys.argv[1]
    names = sys.argv[2:]
    passed = 0
    failed = 0
    for name in names:
        path = os.path.join(folder, name, "result")
        line = None
        if os.path.isfile(path):
            with open(path) as handle:
                line = handle.readline().strip()
        if not line or not line.startswith(f"CHECK {name} "):
            line = f"CHECK {name} FAIL no result (see {os.path.join(folder, name + '.make.log')})"
        print(line)
        if line.split()[2] == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
