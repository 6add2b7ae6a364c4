Clock tree trials
=================

These trials built the clock tree on the placed database of the synthesis of
run 5 (94,071 cells, placement density 0.60), to choose how the trunk, the
gated branches, the SRAM clocks and the AXI tree are built. Every trial used
BUFx4 to BUFx24, clusters of at most 24 sinks within 40 um and clock wires
estimated on M5. Latencies are at the slow corner on placement estimates.

Trunk and gated branches
------------------------

The first trial placed a trunk of three BUFx24 from the ``clk`` pin to the
center of the core and built trees only on the nets below it, the trunk's
end, ``aclk`` and the outputs of the 75 clock gates. Each of those trees was
balanced in itself, but not against the others, and the gates behind the
sweep engine's own gate came out late::

    [INFO CTS-0901]  Latency 186.5 - 194.8 ps, skew 8.3 ps, largest slew at a register 32.2 ps, wire 3849 um
    measure {core_clk 257.5 688.7 431.1 33.3} {axi_clk 128.8 154.1 25.3 30.4}

The tree builder balances gated branches only when it builds the whole clock
from its source. The trunk was therefore placed first and the tree built from
the port, which kept the trunk and balanced everything below it.

======================================  ==============  ================
trial                                   latency (ps)    skew, tree (ps)
======================================  ==============  ================
trees on the nets below the trunk       257.5 to 688.7  431.1
tree from the port, no trunk            248.7 to 278.4  29.7
trunk, then the tree from the port      316.3 to 346.4  30.1
======================================  ==============  ================

The first row is the timer's spread over all core registers, derates
included. The others are the tree builder's own figures, which leave the
derates out. The trunk costs about 65 ps of insertion delay, which is common to every
register and so drops out of setup and hold through reconvergence. The last
trial built 1,195 clock buffers.

SRAM clocks
-----------

The SRAM clock pins were taken off the clock net before the tree and hung on
it afterwards. Hung directly on the net above the leaf of the bank's request
registers, the 25 fF pin slowed that net to a slew of 251 ps at the next
buffer and made the bank registers up to 459 ps late, so each SRAM now gets
a BUFx6f of its own beside its pin. The level at which that buffer joins the
tree was then set by the full stage with its repairs:

=====================================  ===================================  ============
buffer input                           SRAM clock against its registers     hold buffers
=====================================  ===================================  ============
net above the leaf                     6 to 17 ps later                     8,292
two nets above the leaf                24 ps earlier to 3 ps later          7,670
=====================================  ===================================  ============

The flow takes two levels, because an earlier SRAM clock pays part of the
macro's 50 ps hold time. The request registers still need about three BUFx2
on each SRAM input at the fast corner.

AXI tree
--------

The AXI tree came out at 120.9 ps against the core tree's 339.6 ps. The flow
delays its root with BUFx2 buffers until the two are within 10 ps. Twelve
buffers brought it to 334.7 ps.

Skew limit
----------

With ``-max_skew 30`` the setup repair after the tree changed the tree, and
the spread of the core registers grew from the builder's 21.5 ps to 66.1 ps
(slow corner), with 8,199 hold buffers inserted. A limit of 0 builds no skew
on purpose and keeps the tree through the repairs, so the flow takes 0. The
hold buffers mostly drive the scan inputs of the next flop in a chain
(3,650 of the last buffers before a pin) and the data inputs (1,070), because
neighbours on a chain often sit on different leaves.
