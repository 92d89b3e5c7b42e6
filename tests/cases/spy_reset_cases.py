#!/usr/bin/env python3
# =============================================================================
# spy_reset_cases.py : constant-load case for the spy core reset test
# =============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from avarua.exchange import write_stimulus                  # noqa: E402
from avarua.geometry import ModelError                      # noqa: E402
from avarua.model import expect_case                        # noqa: E402
from generate import WARMUP_SLOTS, Builder, CaseError, write_accesses  # noqa: E402

# One track, the same in every data slot, so that every spy event has the
# same size and its header is written at the same time after its marker.
DEFAULT_SLOTS = 64


def constant_track(b, slots):
    b.comments.append("# the same track in every data slot")
    track = b.random_track()
    for _ in range(slots):
        b.place_track(b.slot(), track)


def main():
    parser = argparse.ArgumentParser(description="Write the constant-load case folder.")
    parser.add_argument("--variant", required=True, choices=("A", "B"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=DEFAULT_SLOTS)
    args = parser.parse_args()

    try:
        b = Builder(args.variant, args.seed, WARMUP_SLOTS)
        constant_track(b, args.slots)
        case = b.build()
        case.comments = ["# case constant_track, variant %s, seed %d" % (args.variant, args.seed)] + case.comments
        expect_case(case)
    except (CaseError, ModelError) as error:
        print("spy_reset_cases.py: %s: %s" % (args.variant, error), file=sys.stderr)
        return 1
    write_stimulus(args.out, case)
    write_accesses(args.out, [])
    print("%s: constant_track variant %s, %d slots (warm-up %d)" % (args.out, case.variant, case.slots,
                                                                   case.warmup))
    return 0


if __name__ == "__main__":
    sys.exit(main())
