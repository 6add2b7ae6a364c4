First whole sign-off run
========================

The sign-off command was run whole (``signoff run signoff/hawfinch_csi.toml
-j 8``) on the final DEF and GDS of run 11, with the synthesized netlist of
the same RTL (commit a2e2855, 95,212 cells) and the flow as committed in
2419e59.

Results
-------

::

    PASS  lock         2 of 2 items passed
    ERROR rtl          0 of 1 items passed
            error run: yosys exited with 1: layout/final.v:182158: ERROR: Cannot add cell
            `\scan_en_l0_114' because a signal with the same name was already created
    ERROR structure, crossings, equiv, power, ir   (the same error)
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      0 of 13 items passed
            fail synth/test=workload: fails from seed1: BENCH FAIL, after: error: cycle 0:
            report word 75c43125 with no report due
    PASS  macros       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  parasitics   0 of 3 items passed
            fail SS: 146 of 133652 loaded nets have no or partial parasitics: scan_en_l0_114, ...
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

Worst slack by mode and corner, from the run's own reports:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   SS      +0.106      +0.015
func   FF      +0.228      +0.006
shift  SS      +2.384      +0.015
shift  FF      +2.415      +0.006
=====  ======  ==========  =========

Diagnosis
---------

Two faults stopped the checks that read the final netlist.

- The scan stage named each ``scan_en`` buffer like the net it drives, and
  the clock stage did the same for the trunk and SRAM clock buffers. OpenROAD
  accepts an instance and a net of one name, but the netlist reader of the
  sign-off command does not, and the extractor left those 146 nets without
  parasitics. The flow now gives the buffers a ``_buffer`` suffix (commit
  70740ab).
- The bench judged the report stream in the first clock cycle, before the
  pin reset registers had acted. A netlist starts from random flop values, so
  ``rpt_valid`` could be high in that cycle and the bench took a word that no
  report was due for. The bench now judges core outputs only after the first
  clock edge with ``rst_n`` low (commit e6b329c).

After both fixes
----------------

The layout was built again from the same netlist (run 11r, the flow of
commit 70740ab, the same figures as run 11) and the affected checks were run
on it alone:

===========  ==========================  ==========================
check        run 11, whole run            run 11r, checks alone
===========  ==========================  ==========================
rtl          error (netlist unreadable)  7 of 7 passed
structure    error                       7 of 7 passed, with three allowances
crossings    error                       2 of 2 passed
equiv        error                       6 of 6 passed
gatesim      0 of 13 passed              24 of 24 passed
power        error                       4 of 4 passed
ir           error                       not finished when this was written
===========  ==========================  ==========================

The allowances (commit 29cc188) are the lockup latch of chain 7, the
constant OKAY responses and the ignored byte address bits of AXI4-Lite. The
power check read the workload's activity on the renamed netlist; its
instance list sums to about 52 mW at the typical corner, an estimate because
the SRAM has a typical view only. The IR drop run on the renamed layout had
not finished, and the extraction was not repeated, so parasitics and IR drop
stay unjudged and in ``signoff/pending``.
