"""Replay a front-end bench trace through the reference model's fold."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.frontend import CovarianceStore, unpack_beat  # noqa: E402


def main(path):
    store = CovarianceStore()
    expected = []
    snapshot = None
    entries_checked = 0
    errors = 0

    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "reset":
            store.reset()
        elif words[0] == "beat":
            data, carrier, subband, last, ref, k = int(words[1], 16), *map(int, words[2:])
            if subband > 12:
                continue
            if ref and not last:
                ref = 0
            store.fold(unpack_beat(data), carrier, subband, k)
            if last:
                store.end_run()
            if ref:
                store.swap()
                flags, stored, _ = store.snapshot()
                expected.append((flags, [list(band) for band in stored]))
        elif words[0] == "snap":
            index, flags = int(words[1]), int(words[2], 16)
            snapshot = expected[index]
            want = sum(1 << band for band, flag in enumerate(snapshot[0]) if flag)
            if flags != want:
                print(f"report {index}: flags {flags:07x}, model {want:07x}")
                errors += 1
        elif words[0] == "entry":
            band, entry, re, im = map(int, words[1:])
            if snapshot[1][band][entry] != (re, im):
                print(f"subband {band} entry {entry}: ({re}, {im}), model {snapshot[1][band][entry]}")
                errors += 1
            entries_checked += 1

    print(f"{len(expected)} reports, {entries_checked} entries against the model, {errors} errors")
    print("MODEL PASS" if errors == 0 and entries_checked > 0 else "MODEL FAIL")
    return 0 if errors == 0 and entries_checked > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
