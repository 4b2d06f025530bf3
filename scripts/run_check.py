#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--show", action="append", default=[], help="report file to print after the run")
    parser.add_argument("--bench", action="store_true", help="the verdict is a bench's BENCH PASS or BENCH FAIL line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    for report in args.show:
        pathlib.Path(report).unlink(missing_ok=True)

    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"CHECK {args.name}: FAIL no result within {args.timeout} s, see {log}")
        sys.exit(1)
    except OSError as error:
        print(f"CHECK {args.name}: FAIL cannot run {command[0]}: {error}")
        sys.exit(1)

    for report in args.show:
        path = pathlib.Path(report)
        if path.exists():
            print(path.read_text(), end="")
    text = log.read_text(errors="replace")
    if args.bench:
        text = re.sub(r"^BENCH (PASS|FAIL)", rf"CHECK {args.name}: \1", text, flags=re.M)
    verdicts = re.findall(rf"^CHECK {re.escape(args.name)}: (PASS|FAIL)(.*)$", text, re.M)
    if not verdicts:
        errors = re.findall(r"^.*(?:ERROR|Error|error:).*$", text, re.M)
        reason = errors[0].strip() if errors else f"exit {status} without a verdict"
        print(f"CHECK {args.name}: FAIL {reason}, see {log}")
        sys.exit(1)
    for word, figures in verdicts:
        print(f"CHECK {args.name}: {word}{figures}")
    if any(word == "FAIL" for word, _ in verdicts):
        sys.exit(1)
    if status:
        print(f"CHECK {args.name}: FAIL exit {status} after the report, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
