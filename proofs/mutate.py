#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("module")
    parser.add_argument("name", help="name of the changed copy, which may be the module's own")
    parser.add_argument("old", help="text that must occur exactly once in the module, with \\n for a line break")
    parser.add_argument("new")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old = args.old.replace("\\n", "\n")
    new = args.new.replace("\\n", "\n")
    text = open(args.source).read()
    match = re.search(rf"(?ms)^module\s+{re.escape(args.module)}\b.*?^endmodule\b", text)
    if not match:
        sys.exit(f"{args.source}: no module {args.module}")
    body = match.group(0)
    count = body.count(old)
    if count != 1:
        sys.exit(f"{args.source}: '{args.old}' occurs {count} times in {args.module}, expected once")
    body = body.replace(old, new)
    body = re.sub(rf"^module\s+{re.escape(args.module)}\b", f"module {args.name}", body, count=1)
    with open(args.output, "w") as out:
        out.write(body + "\n")


if __name__ == "__main__":
    main()
