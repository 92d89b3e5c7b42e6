#!/usr/bin/env python3
# =============================================================================
# power_up_cases.py : cases for the random start value runs
# =============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import generate                                             # noqa: E402
from avarua import bend                                     # noqa: E402
from avarua.exchange import write_stimulus                  # noqa: E402
from avarua.geometry import ModelError                      # noqa: E402
from avarua.model import expect_case                        # noqa: E402
from avarua.router import LINKS                             # noqa: E402
from bend_cases import FilterPlan                           # noqa: E402
from generate import WARMUP_SLOTS, Builder, CaseError, require, write_accesses  # noqa: E402

TAIL_DATA_SLOTS = 4
QUIET_SLOTS = 8


# -----------------------------------------------------------------------------
# Configured table
# -----------------------------------------------------------------------------

# Every reachable {layer, class, bend} of the configured table, one stub an
# engine a slot, with threshold 1, so that each window shows in the
# candidates. Class 1 is reached only below a layer's configured boundary.
def power_up_table(b):
    v, plan = b.v, FilterPlan(b, 1)
    b.threshold = 1
    b.comments.append("# one stub an engine a slot through every reachable {layer, class, bend},")
    b.comments.append("# configured table and boundaries, threshold 1")
    boundaries = bend.configured_boundaries(v)
    table = bend.configured_table(v)
    for layer in range(v.layers):
        plan.boundaries[(0, layer)] = boundaries[layer]
        for klass in (0, 1):
            for value in range(bend.BEND_MIN, bend.BEND_MAX + 1):
                plan.tables[(0, layer, klass, value & 0xF)] = table[bend.table_address(layer, klass, value)]

    stubs = []
    for layer in range(v.layers):
        classes = [(0, min(0, boundaries[layer] - 1))]
        if boundaries[layer] != bend.NO_SECOND_CLASS:
            classes.append((1, boundaries[layer] + 1))
        for klass, r_t in classes:
            for value in range(bend.BEND_MIN, bend.BEND_MAX + 1):
                stubs.append((layer, klass, r_t, value))

    index = b.next_index
    for number, (layer, klass, r_t, value) in enumerate(stubs):
        engine = number % v.engines
        stub = plan.stub(engine, value, r_t=r_t, layer=layer)
        require(plan.ring(0, stub) == klass, "layer %d, r_T %d is not in class %d" % (layer, r_t, klass))
        plan.plant(index + number // v.engines, engine, stub)
    plan.slots_to(b.next_index + TAIL_DATA_SLOTS)

    def check(expectation):
        plan.check_planted(expectation)
    return check


# -----------------------------------------------------------------------------
# No traffic
# -----------------------------------------------------------------------------

# Every link idle and disabled; the run drives no slot marker
def power_up_quiet(b):
    b.comments.append("# every link idle and disabled")
    b.link_enable = 0
    for plan in b.plans:
        plan.idle = [True] * LINKS
    for _ in range(QUIET_SLOTS):
        b.slot().idle = [True] * LINKS
    return lambda expectation: None


CASES = {
    "power_up_table": power_up_table,
    "power_up_quiet": power_up_quiet,
}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a power-up case folder.")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--variant", required=True, choices=("A", "B"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        b = Builder(args.variant, args.seed, WARMUP_SLOTS)
        check = CASES[args.case](b)
        case = b.build()
        case.comments = ["# case %s, variant %s, seed %d" % (args.case, args.variant, args.seed)] + case.comments
        check(expect_case(case))
    except (CaseError, ModelError) as error:
        print("power_up_cases.py: %s/%s: %s" % (args.case, args.variant, error), file=sys.stderr)
        return 1
    write_stimulus(args.out, case)
    write_accesses(args.out, [])
    print("%s: %s variant %s, %d slots (warm-up %d)" % (args.out, args.case, case.variant, case.slots,
                                                        case.warmup))
    return 0


if __name__ == "__main__":
    sys.exit(main())
