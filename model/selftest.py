"""Model self-check runner."""

import sys
import traceback

from .cases import channel_cases, lane_cases, measure_cases, merge_cases, system_cases

GROUPS = [lane_cases, channel_cases, merge_cases, measure_cases, system_cases]


def main():
    passed = 0
    failed = 0
    for group in GROUPS:
        for case in group.CASES:
            name = case.__name__.removeprefix("case_")
            try:
                case()
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
            except Exception:
                failed += 1
                print(f"FAIL {name}: exception")
                traceback.print_exc(file=sys.stdout)
            else:
                passed += 1
                print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
