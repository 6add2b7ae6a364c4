# Report schedule

import math
from bisect import bisect_left
from collections import namedtuple
from functools import lru_cache

from .frontend import entry_index

BOUND = 3800

SUBBANDS = 26
CARRIER_SUBBANDS = 13
GROUPS = 16
HYPOTHESES = 16

# Reference beat to report_start
PIN_REGISTER = 1        # taken_q
RMW_READS = 18          # x0_count 0 to 17
WRITE_BACK = 5          # valid_1 to valid_5, ref_written
SWAP_REGISTER = 1       # report_start_q

# Snapshot words
SNAPSHOT_WORDS = 9
SNAPSHOT_REQUEST = 1    # snap_rd_req
SNAPSHOT_LATENCY = 2    # bank request register, macro read
SNAPSHOT_LOAD = 1       # loading
SNAPSHOT_COPY = 1       # working_n

# Slot pipeline
SLOT_TOKEN = 2          # slot_start, tok_work[0]
BEAM_ISSUE = 3          # AB, AA and BB cycles of a beam
ROW_UNIT = 4            # operands, product floors, parts, column vector
BEAM_UNIT = 3           # product floors, parts, sat16 term
PAIR_LAST_STEP = 10     # step 3 at tok_work[10]
PAIR_UNIT = 4           # operands, product floors, parts, sat16 term

# Slot timer
FIRST_SLOT = 2 * BEAM_ISSUE
PASS_CHANGE = 2         # x_timer 1 after the last pass-1 fire
HALF_SLOT = 6           # x_timer 5 between pass-2 fires

# Evaluation
R1_LATENCY = 2          # r1_valid_q
R2_LATENCY = 5          # operands, diagonals, half products, products, det_q
LOG2_DEPTH = 2          # lead_q, capacity
SELECT_DEPTH = 3        # fresh_valid_q, rank_done_q, sel_valid
CQI_DEPTH = 6           # compare_valid_q, pending_q, three walk batches, carrier_done
REPORT_WORDS = 8        # rpt_data, then one word a cycle

# Cycles counted from the fire of a slot
RECORD_WRITE = SLOT_TOKEN + 2 * BEAM_ISSUE - 1 + ROW_UNIT + BEAM_UNIT
CAPTURE = RECORD_WRITE + 1
LOAD = max(CAPTURE + 1, SLOT_TOKEN + PAIR_LAST_STEP + PAIR_UNIT)
EV_START = LOAD + 1

SWAP_DELAY = PIN_REGISTER + RMW_READS - 1 + WRITE_BACK + SWAP_REGISTER

Slot = namedtuple("Slot", "fire pass_index subband pair completes")


def slot_length(n_r2):
    return math.ceil(HYPOTHESES / n_r2)


def argmax_depth(ways):
    # part_q, winner_q where more than four ways meet, running best
    return 3 if ways >= 8 else 2


def first_fire():
    """Cycles from report_start to the first fire, so that each beam cycle finds its snapshot words."""
    arrival = SNAPSHOT_REQUEST + SNAPSHOT_LATENCY + SNAPSHOT_LOAD + SNAPSHOT_COPY
    blocks = [
        [(i, 4 + p) for i in range(4) for p in range(4)],
        [(i, p) for i in range(4) for p in range(4)],
        [(4 + i, 4 + p) for i in range(4) for p in range(4)],
    ]
    wait = 0
    for cycle, block in enumerate(blocks):
        last_word = max(entry_index(min(r, c), max(r, c)) for r, c in block) // 4
        assert last_word < SNAPSHOT_WORDS
        wait = max(wait, arrival + last_word - SLOT_TOKEN - cycle)
    return wait


def capacity_depth(n_r2, rank):
    """Cycles from ev_start to the capacity of a slot's winner."""
    slot = slot_length(n_r2)
    if rank == 1:
        return slot - 1 + R1_LATENCY + argmax_depth(16) + LOG2_DEPTH
    return slot - 1 + R2_LATENCY + argmax_depth(n_r2) + LOG2_DEPTH


@lru_cache
def pass1_slots(n_r2):
    """Pass-1 slots and the cycle of each carrier's sel_valid, from the reference beat."""
    slot = slot_length(n_r2)
    assert FIRST_SLOT <= slot, "the beam engine cannot make two beams a slot"
    report_start = SWAP_DELAY
    slots = []

    # Pass 1 and the slot after it that completes group 15 of the last subband
    fire = report_start + first_fire()
    for k in range(SUBBANDS * GROUPS + 1):
        subband, pair = divmod(k, GROUPS)
        if k == 0:
            completes = None
        elif pair == 0:
            completes = (subband - 1, GROUPS - 1)
        else:
            completes = (subband, pair - 1)
        written = pair if subband < SUBBANDS else None
        slots.append(Slot(fire, 1, subband, written, completes))
        fire += FIRST_SLOT if k == 0 else slot

    # W1 and rank of each carrier, both ranks evaluated
    result = max(capacity_depth(n_r2, 1), capacity_depth(n_r2, 2))
    sel_valid = []
    for carrier in range(2):
        last = (carrier * CARRIER_SUBBANDS + CARRIER_SUBBANDS - 1, GROUPS - 1)
        ev_start = next(s.fire for s in slots if s.completes == last) + EV_START
        sel_valid.append(ev_start + result + SELECT_DEPTH)
    return tuple(slots), tuple(sel_valid)


def sweep(n_r2, groups=(0, 0)):
    """Slots of a report with the chosen W1 group of each carrier, cycles from the reference beat."""
    pass1, sel_valid = pass1_slots(n_r2)
    slots = list(pass1)

    # Pass 2, two slots a subband; the first slot of a subband waits for its carrier's W1
    timer = slots[-1].fire + PASS_CHANGE
    waits = [0, 0]
    for subband in range(SUBBANDS):
        carrier = subband // CARRIER_SUBBANDS
        group = groups[carrier]
        fire = max(timer, sel_valid[carrier])
        waits[carrier] += fire - timer
        slots.append(Slot(fire, 2, subband, group, None))
        slots.append(Slot(fire + HALF_SLOT, 2, subband, (group + 1) % GROUPS, (subband, group)))
        timer = fire + 2 * HALF_SLOT
    return slots, sel_valid, waits


# Records each group reads, lower pair then upper pair
def window_records(group, pass_index):
    if group == GROUPS - 1 and pass_index == 1:
        return "O", "H"
    return ("O", "E") if group % 2 else ("E", "O")


WINDOW_CASES = ("pass 1", "subband change", "pass change", "pass 2", "record written")
WINDOW_NOTES = {
    "pass 1": "capture to the next write of a record it reads",
    "subband change": "group 15's capture to the next load of H",
    "pass change": "last pass-1 capture to the next write of a record it reads",
    "pass 2": "capture to the next subband's write of a record it reads",
    "record written": "cycles a read record is seen before its capture",
}


def window(n_r2, groups):
    """Smallest margin of each case of the term window for one choice of W1 groups."""
    slots, _, _ = sweep(n_r2, groups)

    # Record writes, each tagged with its pass, subband and pair
    writes = {"E": [], "O": [], "H": []}
    for s in slots:
        if s.pair is not None:
            writes["O" if s.pair % 2 else "E"].append((s.fire + RECORD_WRITE, (s.pass_index, s.subband, s.pair)))

    # H takes E when pass 1 captures group 0; a register written in cycle W is seen from W + 1
    captures = [(s.fire + CAPTURE, s.pass_index) + s.completes for s in slots if s.completes is not None]
    even_cycles = [written for written, _ in writes["E"]]
    for cycle, pass_index, subband, group in captures:
        if pass_index == 1 and group == 0:
            seen = bisect_left(even_cycles, cycle)
            writes["H"].append((cycle, writes["E"][seen - 1][1] if seen else None))

    margins = dict.fromkeys(WINDOW_CASES, math.inf)
    index_of = {record: {tag: index for index, (_, tag) in enumerate(writes[record])} for record in writes}
    for cycle, pass_index, subband, group in captures:
        pairs = (group, (group + 1) % GROUPS)
        for record, pair in zip(window_records(group, pass_index), pairs):
            index = index_of[record].get((pass_index, subband, pair))
            if index is None:
                margins["record written"] = -math.inf
                continue
            written = writes[record][index][0]
            margins["record written"] = min(margins["record written"], cycle - 1 - written)
            if index + 1 == len(writes[record]):
                continue

            # Classify the next write of the record
            next_write, next_tag = writes[record][index + 1]
            if record == "H":
                case = "subband change"
            elif pass_index == 2:
                case = "pass 2"
            elif next_tag[0] == 2:
                case = "pass change"
            else:
                case = "pass 1"
            margins[case] = min(margins[case], next_write - cycle)
    return margins


@lru_cache
def window_margins(n_r2):
    """Smallest margin of each case over every pair of W1 groups."""
    margins = dict.fromkeys(WINDOW_CASES, math.inf)
    for group0 in range(GROUPS):
        for group1 in range(GROUPS):
            for case, value in window(n_r2, (group0, group1)).items():
                margins[case] = min(margins[case], value)
    return margins


def critical_path(n_r2, rank=2):
    """Rows (name, cycles) from the reference beat to the last report word, carrier 1 at the rank given."""
    slot = slot_length(n_r2)
    slots, _, waits = sweep(n_r2)
    pass1 = [s for s in slots if s.pass_index == 1]
    pass2 = [s for s in slots if s.pass_index == 2]
    rows = []

    # Reference beat to the first slot
    rows.append(("reference beat: pin register, 18 reads, write-back, swap", SWAP_DELAY))
    rows.append(("snapshot words of subband 0 ahead of the first beams", pass1[0].fire - SWAP_DELAY))
    rows.append(("first slot, two beams", pass1[1].fire - pass1[0].fire))

    # Pass 1 and the pass change
    rows.append((f"pass 1, {len(pass1) - 2} slots of {slot}", pass1[-1].fire - pass1[1].fire))
    rows.append(("slot timer held at the pass change", PASS_CHANGE))
    if waits[0]:
        rows.append(("wait for carrier 0 W1 and rank", waits[0]))

    # Pass 2 to the fire of its last slot
    span = pass2[-1].fire - pass2[0].fire - waits[1]
    rows.append((f"pass 2, {SUBBANDS - 1} subbands of {2 * HALF_SLOT} and a slot of {HALF_SLOT}", span))
    if waits[1]:
        rows.append(("wait for carrier 1 W1 and rank", waits[1]))

    # Last slot to the last report word
    rows.append(("record write, capture, load, ev_start", EV_START))
    if rank == 1:
        rows.append((f"rank-1 evaluation, {slot} steps and {R1_LATENCY} stages", slot - 1 + R1_LATENCY))
        rows.append(("argmax and log2", argmax_depth(16) + LOG2_DEPTH))
    else:
        rows.append((f"rank-2 evaluation, {slot} steps and {R2_LATENCY} stages", slot - 1 + R2_LATENCY))
        rows.append(("argmax and log2", argmax_depth(n_r2) + LOG2_DEPTH))
    rows.append(("subband CQI, wideband CQI and carrier_done", CQI_DEPTH))
    rows.append(("carrier 1 report words", REPORT_WORDS))
    return rows


def schedule(n_r2):
    """Rows (name, cycles) of the critical path, the total and side checks."""
    slot = slot_length(n_r2)
    rows = critical_path(n_r2)
    total = sum(cycles for _, cycles in rows)
    slots, sel_valid, waits = sweep(n_r2)
    pass1 = [s for s in slots if s.pass_index == 1]
    pass2 = [s for s in slots if s.pass_index == 2]
    checks = []

    # W1 and rank before each carrier's pass 2
    first_fire_of = [pass2[0].fire - waits[0], pass2[2 * CARRIER_SUBBANDS].fire - waits[1]]
    for carrier in range(2):
        checks.append((f"carrier {carrier} W1 ready before its pass 2", first_fire_of[carrier] - sel_valid[carrier],
                       "slack"))

    # The evaluators take SLOT cycles a slot, and pass-1 slots are exactly SLOT apart
    starts = [s.fire + EV_START for s in slots if s.completes is not None]
    spacing = min(later - earlier for earlier, later in zip(starts[len(pass1) - 2:], starts[len(pass1) - 1:]))
    checks.append(("ev_start spacing beyond SLOT from the pass change on", spacing - slot, "slack"))

    # Term window over every choice of W1 groups
    margins = window_margins(n_r2)
    for case in WINDOW_CASES:
        checks.append((f"window, {case}", margins[case], WINDOW_NOTES[case]))
    return slot, rows, total, checks


def print_schedule(n_r2, out=print):
    slot, rows, total, checks = schedule(n_r2)
    out(f"N_R2 = {n_r2}, SLOT = {slot}")
    width = max(len(name) for name, _ in rows) + 2
    for name, cycles in rows:
        out(f"  {name:<{width}}{cycles:>6}")
    out(f"  {'total, reference beat to last report word':<{width}}{total:>6}")
    rank1 = sum(cycles for _, cycles in critical_path(n_r2, rank=1))
    out(f"  carrier 1 at rank 1 ends {total - rank1} cycles earlier")
    verdict = "met" if total <= BOUND else "missed"
    margin = BOUND - total
    out(f"  {BOUND:,}-cycle bound {verdict} by {abs(margin)} cycles")
    if margin > 0:
        out(f"  margin covers {margin // (SUBBANDS - 1)} more cycles a pass-2 subband, "
            f"or {margin // SUBBANDS} of bubble at each pass-1 subband boundary")
    failed = 0
    for name, value, note in checks:
        verdict = " FAILED" if name.startswith("window") and value < 0 else ""
        failed += bool(verdict)
        out(f"  check: {name}: {value} ({note}){verdict}")
    return failed
