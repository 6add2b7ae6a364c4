Core reset inside a run
=======================

The ``rst_core`` bench run resets the core 1 to 15 beats into a 16-beat run
of carrier 0, plays the rest of that run, checks the registers and then
restarts the workload case from its first beat. With ``+seed=2`` the reset
fell after 85 beats, and the first report of the restarted case differed in
subbands 0 to 5 of carrier 0, in the simulator and in the four-state
simulator alike::

    core reset in accumulation after 85 beats, 11 beats of the cut run follow
    error: cycle 18770: report 0 word 1: got 860f8e0b, expected 860f8e0a
    error: cycle 18771: report 0 word 2: got 86078f08, expected 8a078b09
    error: cycle 18772: report 0 word 3: got 850a850b, expected 850b850a
    3 errors in the bench, 0 in the port checks
    BENCH FAIL

Over seeds 1 to 24, the 13 seeds with 10 to 15 beats left after the reset
failed, and the 11 with 8 or fewer left passed.

Diagnosis
---------

A trace of the accumulator's beat starts, matched against the case's
items, showed what the bench really played::

    0-84  reset  85-93  0 2 4 ... 94 96 98 99 100 ...

The cut run stopped after 9 of its 11 beats, and from the restart on only
every other item reached the port, up to item 98. The accumulator took every
beat that the port accepted (2,250 of 2,250), each with the run state that
the specification gives. Subbands 0 to 6 of the restarted first occasion got
8 to 15 beats, so their flags stayed clear, and the second occasion stored
them in FIRST mode instead of averaging. The model, fed with the beats that the accumulator
took and with the reset where it fell, gives exactly the words that the RTL
sent (860f8e0b 86078f08 850a850b). The RTL and the model agree, and the bench
did not play the sequence that its expected words belong to.

The fault was in the bench's beat driver. ``start_stream`` forked
``play_items`` with ``join_none``, and ``play_items`` set ``stream_running``
only once it ran. The ``wait_stream`` that followed in the same time step
saw the flag low and returned at once. The register checks after it took
162 cycles, nine beat slots, and the restart then started a second driver
beside the first. Both drivers advanced the shared ``stream_next`` on every
accepted beat until the first one reached the end of the cut run. A cut run
with 9 or fewer beats left ended inside the register checks, which is why
those seeds passed.

The expected words themselves hold for the sequence that the run intends.
The model ran the workload case after a reset at every position that the
run can choose (subbands 1 to 11, 1 to 15 beats before the reset), followed
by the rest of the cut run and the whole case, and all 165 positions gave the
case's expected words.

Fix
---

``start_stream`` now sets ``stream_running`` and ``stream_next`` before the
fork, so ``wait_stream`` waits for the cut run to end. A stream that is
started while another one plays now fails the run. The RTL, the model, the
vectors and the plan are unchanged.

=============================================  ==========================  ==========================
figure                                         before                      after
=============================================  ==========================  ==========================
``rst_core``, seeds 1 to 24                    11 pass, 13 fail            24 pass
items played after the reset (seed 2)          85-93, then every other     85-95, then 0 onward
beats of subbands 0 to 5, restarted occasion   8 each                      16 each
seed 2, report 0, words 1 to 3                 860f8e0b 86078f08 850a850b  860f8e0a 8a078b09 850b850a
=============================================  ==========================  ==========================

After the fix the following passed: ``make sim`` (all twelve runs), the
four-state runs of all twelve, every run at seeds 1 to 8 in the simulator,
``rst_core`` at seeds 1 to 8 in the four-state simulator, the model tests (64
passed) and the front end's unit bench at seeds 1 to 3. The gate-level bench
was not run, because only the bench changed. The trace and the sweep of cut
positions were one-off scripts and are not kept in the repository.
