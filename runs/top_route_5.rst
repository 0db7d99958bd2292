top_route_5
===========

The ``clk_core`` trunk is an equal-length binary tree to the eight lane drivers, and its branches are
balanced in the estimate of the tree stage. After routing, the branches in the middle of the north
channel couple far more to the signal buses than the outer ones. The middle third of the channel carries
about three times the M6 wiring of its ends. The extracted coupling on the eighth-level nets is 13.7 fF
(east a) and 9.3 fF (west b), against 3.1 and 2.2 fF on the outer two. The inner pairs (lanes 2 to 5)
arrive 15 to 25 ps late, and the top's registers beside them move with them. The run took the ungated
RTL, and the figures before the change are those of ``top_route_3``.

After extraction, ``flow/top_trunk.tcl`` swaps the trunk buffers and lane drivers from
``BUFx12f_ASAP7_75t_L`` to the SLVT cell ``BUFx12f_ASAP7_75t_SL`` one at a time, and keeps each swap
while the lateness of the lane pins and branch points falls. The footprint is the same and no wire is
touched. Six buffers were swapped in about 6 s, and the routed repair then runs on the balanced clock.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane pins after the tree, SS (spread), FF spread
     - 322.8 to 327.7 ps (4.9 ps), 4.2 ps
     - unchanged
   * - lane pins after routing, SS
     - 307.7 to 333.9 ps (26.2 ps)
     - 307.7 to 311.6 ps (3.9 ps)
   * - lane pins after routing, FF
     - 194.8 to 212.8 ps (18.0 ps)
     - 194.9 to 204.4 ps (9.6 ps)
   * - top registers after routing, skew at SS and FF
     - 57.2 ps, 37.2 ps
     - 43.4 ps, 32.9 ps
   * - flow route, setup at SS, hold at FF
     - +53.7 ps, +10.6 ps
     - +34.1 ps, +10.6 ps
   * - sign-off clock skew, port skew
     - 57.5 ps, 35.4 ps
     - 43.9 ps, 27.3 ps
   * - sign-off setup and hold
     - +81.5 ps, +10.1 ps
     - +81.5 ps, +10.1 ps

A non-default rule on the trunk was tried and not shipped. Spacing of 2 and 4 times the minimum left the
coupling unchanged, and 6 times brought it down to 2.5 fF or less. With balancing, the lane pins then
spread 3.4 ps at SS and 4.4 ps at FF, with 38.5 ps of clock skew and 25.8 ps of port skew at sign-off.
In every run with a rule but one, the route stage's slew repair went into its bad mode (5,158 buffers
against 206), and sign-off setup fell to +4.9 ps. Those runs came before the router's cures for nets
over the lanes were turned off (``top_route_4``). Spreading the trunk's levels over three rows gave
nothing and was reverted.

The eight lane clock gates of the gated RTL are found by query and placed beside their lane's driver.
The script then measures each gate's delay on the placed trunk and lengthens the buffer chain beside
that lane to match. The gate measured 26.2 ps against 25.8 ps for a chain buffer, so one buffer is
added for each lane. This step was tested on a database with eight clock gates inserted by hand,
because the ungated RTL of this run has no lane clock gates.

The skew that remains comes from the tree stage, where the trees under the taps differ by about 35 ps
before routing. Setup at SS in the flow fell by 19.6 ps, while sign-off setup did not move.
