# Report schedule

import math

BOUND = 3800

# Reference beat
INGRESS_REGISTERS = 2   # pin register, then the hand-over register into the accumulator
RMW_ISSUE = 18          # 36 entries on two complex multiply lanes, one pair of reads a cycle
RMW_DEPTH = 7           # request register and read (2), product alignment (1), 35-bit fold and saturate (2), write register and write (2)
SWAP = 1                # set selection, flag clear and report_start in one registered cycle

# Snapshot read
SNAPSHOT_WORDS = 9      # one word of each of the four banks per request, 36 entries
SNAPSHOT_LATENCY = 2    # snap_rd_data follows its request by exactly two cycles
SNAPSHOT_LOAD = 1       # pre-scale and sat20 into the snapshot register

# Transform
BEAM_CYCLES = 3         # beam engine issue time per beam
BEAM_VECTOR_DEPTH = 4   # twiddle multiply (2) and the four-term sum in two stages, from a beam's last issue cycle to its column vectors
BEAM_TERM_DEPTH = 10    # column vectors (4), inner product (4), shift and sat16 (1), term-file write (1)
PAIR_TERM_DEPTH = 6     # inner product on held column vectors (4), shift and sat16 (1), term-file write (1)
LAG_SLOTS = 2           # evaluators run at least two slots behind the slot that completes a group's beams
PASS2_BEAMS = 4         # group mode makes the chosen group's four beams

# Evaluation
CAND_STAGES = 2         # two registered 4:1 stages of the candidate network
R2_DEPTH = 6            # input register, a, d and b adders with clamps, product and squares (2), carry-save, subtract and clamp
ARGMAX_DEPTH = 2        # compare of one cycle's metrics, then the running best
LOG2_DEPTH = 2          # leading-one detect, then mantissa table and add
SUM_DEPTH = 1           # 28-bit accumulate of the capacity
WB_CANDIDATES = 32      # one (rank, group) 28-bit compare-and-select a cycle, rank 1 then rank 2
WB_RESULT = 1           # registered choice and sel_valid
CQI_DEPTH = 2           # 15 threshold compares, then the count
WB_CQI_DEPTH = 3        # n x r x TH products, 15 compares, then the count
REPORT_REGISTERS = 2    # formatter register and rpt_data register ahead of a carrier's first word
REPORT_WORDS = 8        # one word a cycle with rpt_ready held high

SUBBANDS = 26
CARRIER_SUBBANDS = 13
GROUPS = 16
HYPOTHESES = 16


def slot_length(n_r2):
    return math.ceil(HYPOTHESES / n_r2)


def schedule(n_r2):
    """Rows (name, cycles) of the critical path, the total and side checks."""
    slot = slot_length(n_r2)
    eval_cycles = slot
    assert 2 * BEAM_CYCLES <= slot, "the beam engine cannot make two beams a slot"
    rows = []
    checks = []

    # Reference beat and swap
    rows.append(("reference beat pin and hand-over registers", INGRESS_REGISTERS))
    rows.append(("reference beat read-modify-writes, 18 + depth", RMW_ISSUE + RMW_DEPTH))
    rows.append(("swap and report_start", SWAP))
    snapshot_read = SNAPSHOT_WORDS + SNAPSHOT_LATENCY + SNAPSHOT_LOAD
    rows.append(("snapshot read of subband 0, 9 + 2 + load", snapshot_read))
    transform_start = sum(cycles for _, cycles in rows)

    # Pass 1 in the transform, offsets from the start of a group's first slot
    last_beam_issued = slot + 2 * BEAM_CYCLES
    pair_start = max(2 * slot, last_beam_issued + BEAM_VECTOR_DEPTH)
    pair_done = pair_start + slot
    beam_terms = last_beam_issued + BEAM_TERM_DEPTH
    pair_terms = pair_done + PAIR_TERM_DEPTH
    eval_offset = max((1 + LAG_SLOTS) * slot, max(beam_terms, pair_terms) + CAND_STAGES)
    rows.append((f"pass 1 transform, {SUBBANDS * GROUPS} slots of {slot}", SUBBANDS * GROUPS * slot))
    rows.append(("pair engine behind the last beams", pair_start))
    pass2_start = transform_start + SUBBANDS * GROUPS * slot + pair_start
    checks.append(("evaluator lag behind a group's first slot", eval_offset,
                   f"plan lag {(1 + LAG_SLOTS) * slot}"))

    # Pass-1 results leave the evaluators
    result_depth = eval_cycles + R2_DEPTH + ARGMAX_DEPTH + LOG2_DEPTH + SUM_DEPTH

    def pass1_sums_final(last_group):
        return transform_start + last_group * slot + eval_offset + result_depth

    # Pass 2 per subband
    period = max(PASS2_BEAMS * BEAM_CYCLES, snapshot_read, slot, eval_cycles)
    p2_last_beam = PASS2_BEAMS * BEAM_CYCLES
    p2_pair_start = p2_last_beam + BEAM_VECTOR_DEPTH
    p2_terms = max(p2_last_beam + BEAM_TERM_DEPTH, p2_pair_start + slot + PAIR_TERM_DEPTH)
    p2_eval = p2_terms + CAND_STAGES

    # Evaluators are shared: pass 2 waits for the last pass-1 slot to issue
    pass1_eval_end = transform_start + (SUBBANDS * GROUPS - 1) * slot + eval_offset + eval_cycles
    wait_eval = max(0, pass1_eval_end - (pass2_start + p2_eval))
    if wait_eval:
        rows.append(("wait for pass-1 evaluation to drain", wait_eval))
        pass2_start += wait_eval

    # W1 and rank of carrier 0 before its pass 2
    c0_ready = pass1_sums_final(CARRIER_SUBBANDS * GROUPS - 1) + WB_CANDIDATES + WB_RESULT
    checks.append(("carrier 0 W1 ready before its pass 2", pass2_start - c0_ready, "slack"))
    wait_c0 = max(0, c0_ready - pass2_start)
    if wait_c0:
        rows.append(("wait for carrier 0 W1 and rank", wait_c0))
        pass2_start += wait_c0

    # W1 and rank of carrier 1 before its pass 2
    c1_ready = pass1_sums_final(SUBBANDS * GROUPS - 1) + WB_CANDIDATES + WB_RESULT
    c1_start = pass2_start + CARRIER_SUBBANDS * period
    checks.append(("carrier 1 W1 ready before its pass 2", c1_start - c1_ready, "slack"))
    wait_c1 = max(0, c1_ready - c1_start)

    rows.append((f"pass 2 transform, {SUBBANDS - 1} subbands of {period}", (SUBBANDS - 1) * period + wait_c1))
    rows.append(("last subband: four beams, pairs, term write", p2_terms))
    rows.append(("candidate network", CAND_STAGES))
    rows.append((f"rank-2 evaluation, {eval_cycles} cycles + depth", eval_cycles + R2_DEPTH))
    rows.append(("argmax, log2 and sum2", ARGMAX_DEPTH + LOG2_DEPTH + SUM_DEPTH))
    rows.append(("wideband CQI", WB_CQI_DEPTH))
    rows.append(("carrier 1 report words", REPORT_REGISTERS + REPORT_WORDS - 1))

    # Pass 2 terms of subband s + 1 against the network's read of subband s
    next_write = period + BEAM_CYCLES + BEAM_TERM_DEPTH
    buffers = 1
    while buffers * period + BEAM_CYCLES + BEAM_TERM_DEPTH <= p2_terms:
        buffers += 1
    checks.append(("pass-2 term buffers needed (by subband parity)", buffers,
                   f"next subband writes at {next_write}, this one is read at {p2_terms}"))

    total = sum(cycles for _, cycles in rows)
    return slot, rows, total, checks


def print_schedule(n_r2, out=print):
    slot, rows, total, checks = schedule(n_r2)
    out(f"N_R2 = {n_r2}, SLOT = {slot}")
    width = max(len(name) for name, _ in rows) + 2
    for name, cycles in rows:
        out(f"  {name:<{width}}{cycles:>6}")
    out(f"  {'total, reference beat to last report word':<{width}}{total:>6}")
    verdict = "met" if total <= BOUND else "missed"
    margin = BOUND - total
    out(f"  {BOUND:,}-cycle bound {verdict} by {abs(margin)} cycles")
    if margin > 0:
        out(f"  margin covers {margin // (SUBBANDS - 1)} more cycles a pass-2 subband, "
            f"or {margin // SUBBANDS} of bubble at each pass-1 subband boundary")
    for name, value, note in checks:
        out(f"  check: {name}: {value} ({note})")
    return total
