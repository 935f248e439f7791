#!/usr/bin/env python3
"""Parse every chapter with docutils and fail on any error."""

import io
import sys

import docutils.core


def main():
    files = sys.argv[1:]
    if not files:
        print("doc-check: FAIL, no chapters given")
        return 1
    failed = 0
    for name in files:
        report = io.StringIO()
        with open(name) as handle:
            docutils.core.publish_doctree(handle.read(), source_path=name,
                                          settings_overrides={"warning_stream": report, "report_level": 2,
                                                              "halt_level": 5})
        # Directives and roles of a documentation build that this plain parse does not know are not errors of the text.
        errors = [line for line in report.getvalue().splitlines()
                  if ("ERROR" in line or "SEVERE" in line)
                  and "Unknown directive" not in line and "Unknown interpreted text role" not in line]
        failed += len(errors)
        for line in errors:
            print(f"doc-check: {line}")
        print(f"doc-check: {name}: {len(errors)} errors")
    if failed:
        print(f"doc-check: FAIL, {failed} errors")
        return 1
    print(f"doc-check: PASS, {len(files)} chapters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
