# Command line

import argparse
import sys
from pathlib import Path

from .evaluate import metrics, rank2_det
from .frontend import SUBBANDS
from .schedule import print_schedule
from .transform import GROUPS, BeamTerms, load_snapshot
from .vectors import run_case

EPILOG = """
examples:
  python3 -m model --schedule
      cycle table of a two-carrier report at N_R2 = 2 and 3
  python3 -m model --check workload dr02_single_pol
      run cases of tests/cases through the model and compare the report words
  python3 -m model --dump workload --report 0 --carrier 1 --subband 5
      for one subband of one report: the snapshot register, then per group
      the 40 terms (word t of ev_terms), the 16 rank-1 metrics (32 + t1), the
      16 rank-2 determinants, the pass-1 winners and capacities, and the
      pass-2 result; --group G limits the groups
"""


def check(directory, names):
    failed = 0
    for name in names:
        core, expect, meta = run_case(directory, name)
        words = [word for report in core.reports for word in report.words]
        good = words == expect and meta[2] == len(core.reports)
        failed += not good
        print(f"{name}: {len(core.reports)} reports, {'match' if good else 'MISMATCH'}")
    return failed


def hex16(value):
    return f"{value & 0xFFFF:04x}"


def dump(directory, name, report_index, carrier, subband, groups):
    core, _, _ = run_case(directory, name)
    flags, entries, _, config = core.snapshots[report_index]
    index = carrier * SUBBANDS + subband
    snapshot = load_snapshot(entries[index], flags[index])
    print(f"case {name}, report {report_index}, carrier {carrier}, subband {subband}, flag {int(flags[index])}")
    print("snapshot X(e) as I Q:")
    for e, (i, q) in enumerate(snapshot):
        print(f"  e{e:02d} {i:8d} {q:8d}")

    source = BeamTerms(snapshot)
    result = core.reports[report_index].carriers[carrier]
    for g in groups:
        words = source.group(g)
        print(f"group {g}")
        print("  terms:     " + " ".join(hex16(w) for w in words))
        print("  rank 1:    " + " ".join(str(m) for m in metrics(words, 1)))
        print("  rank 2 det:" + " ".join(f" {rank2_det(words, i2)}" for i2 in range(16)))
        if flags[index]:
            for rank in (1, 2):
                i2, cap, _ = result.pass1[(subband, g, rank)]
                print(f"  pass 1 rank {rank}: i2 {i2} capacity {cap}")
    if flags[index]:
        print(f"pass 2: rank {result.rank} i1 {result.i1} i2 {result.i2[subband]} "
              f"capacity {result.capacity[subband]} cqi {result.cqi[subband]}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description="Hawfinch-CSI reference model",
                                     epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--schedule", action="store_true", help="print the report schedule")
    parser.add_argument("--n-r2", type=int, nargs="*", default=[2, 3], help="rank-2 evaluator counts")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="compare cases with their expected words")
    parser.add_argument("--dump", metavar="CASE", help="dump terms and evaluation of one subband")
    parser.add_argument("--report", type=int, default=0)
    parser.add_argument("--carrier", type=int, default=0)
    parser.add_argument("--subband", type=int, default=0)
    parser.add_argument("--group", type=int, nargs="*", default=list(range(GROUPS)))
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="case folder")
    args = parser.parse_args(argv)

    if args.schedule:
        failed = 0
        for n_r2 in args.n_r2:
            failed += print_schedule(n_r2)
            print()
        return 1 if failed else 0
    elif args.check:
        return 1 if check(args.cases, args.check) else 0
    elif args.dump:
        dump(args.cases, args.dump, args.report, args.carrier, args.subband, args.group)
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
