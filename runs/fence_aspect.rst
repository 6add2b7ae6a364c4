Fence twice as wide as high
===========================

With the fence's vertical layers crowded and its horizontal ones at half
their use (run 3), this run tried a fence of the same area at a width of
twice its height, 80.892 x 42.660 um, which still ends 13.4 um west of the
keep-out.

==============================  ===============  ===============
figure                          square (run 3)   2:1 (run 4)
==============================  ===============  ===============
WNS, TNS (slow, func)           +14.6 ps, 0      +17.7 ps, 0
tracks over derated capacity    5,636            10,412
fence M4 mean, 99th pct.        42%, 84%         40%, 84%
fence M5 mean, 99th pct.        79%, 108%        80%, 108%
fence M7 mean, 99th pct.        72%, 95%         75%, 107%
==============================  ===============  ===============

The wider fence did not move the vertical share and doubled the crowding
over the block, so the flow keeps the square fence. The ratio stays a
setting (``fence_aspect``) for later trials.
