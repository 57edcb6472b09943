Runs 028 to 030: release 1.7
=============================

Release 1.7 mends three faults of the delivered top's RTL: a grow-damp start that a flush lost, and
the flush and the core reset asserting asynchronously into state that they keep (Antares-BBF
specification, section "Release 1.7: resets that assert at clock edges"). The mends change cells of
release 1.4, so both tops of the delivered netlist are laid out again.

- Run 028 is the work in the working build: synthesis of the mended RTL, the changed strip top laid
  out from its netlist, the derivative laid out again with the hold repair of its routed database,
  their sign-off recorded (``--record``) and the own checks of the delivered top.
- Run 029 is the release run ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
  checkout of ``a9acc08``. The lane, release 1.4's top and the changed top signed off, and the
  changed top's boundary check failed, which stopped make; the remaining targets ran with ``make
  -k`` in the same build.
- Run 030 is the changed top after the setup repair of its routed database (``86e4f32``): the lane
  and the changed top signed off with the release bars from a clean checkout of that commit, with
  the changed top's own checks, views and power.

.. code-block:: text

   run 029 (a9acc08, clean checkout)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bbf_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   boundary slow: FAIL, 1 of 24 groups over the top's share     (changed top: lane 2 kick return -0.008 ns)
   make: *** [Makefile:162: own-checks-eco2] Error 2            (make exit 2 after 65 min)
   run 029, continued with make -k (views, footprint, spare reach and power of the changed top; the derivative)
   PORT CHECK FAIL (bbf_top shift slow max, 1 of the checks)    (changed top: scan_en 17.4763 ns through the views, 17.4631 ns in the sign-off)
   SIGNOFF PASS bbf_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   (derivative) LATENCY 18 core cycles, 315166 words / 313155 words   (6.65 ns, then 7.272 ns)
   (derivative) PASS stream identity: 0 of 54 checks failed           (at each period)
   (derivative)   CHECK func slow worst setup slack (ns)        0.108  limit >=0      PASS
   (derivative)   CHECK func fast worst hold slack (ns)         0.040  limit >=0      PASS
   (derivative)   CHECK slow core_clk insertion (ns)            1.901  limit <=5.1    PASS
   (derivative)   CHECK slow core_clk skew, all core flops (ns) 0.259  limit <=0.7    PASS
   (derivative) BOUNDARY CHECK PASS, VIEWS CHECK PASS (every port check), FOOTPRINT PASS
   (derivative) block typ: 183.648 mW, sign-off 183.649 mW; CORNER POWER PASS
   make exit 2 (the changed top's views check)

   run 030 (86e4f32, clean checkout)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_eco: u_kick_merge.lane_keep[2]$_DFF_P_/D: setup 0.121 ns after the change (was -0.026)
   SIGNOFF PASS bbf_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=2.589e+05 wire_length_um=1.7953e+06 power_mw=183.6 period_ns=6.65 setup_slack_ns=0.22552 hold_slack_ns=0.079831
   RESET SKEW PASS: 24 runs in 25 s (25 s simulated), every check passed
   RESET SKEW SELF-TEST PASS: 4 bad inputs, each fails its own check in every listed run
   LATENCY 18 core cycles, 315166 words / 313155 words   (6.65 ns, then 7.272 ns)
   PASS stream identity: 0 of 54 checks failed           (at each period)
     CHECK func slow worst setup slack (ns)        0.108  limit >=0      PASS
     CHECK func fast worst hold slack (ns)         0.040  limit >=0      PASS
     CHECK slow core_clk insertion (ns)            2.160  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns) 0.173  limit <=0.7    PASS
   BOUNDARY CHECK PASS (worst: lane 3 kick return +0.050 ns, lane 2 kick return +0.129 ns)
   RESET SPREAD PASS, RESET SPREAD SELF-TEST PASS, CAPTURE RESTART PASS (54 passed), SELF-TEST PASS
   PORT CHECK FAIL (bbf_top shift slow max, 1 of the checks)   (scan_en 17.4763 ns through the views, 17.4631 ns in the sign-off)
   FOOTPRINT PASS, block typ 183.596 mW; CORNER POWER PASS
   make exit 2 (the views check), DEF identical to the working build's (md5 0c095669...)

Release 1.4's top and the lane came out of run 029 with the figures of runs 025 and 027 (the
record check passed on both).

The changed strip top
---------------------

.. image:: 028-bbf_top_eco2_routed.png
   :alt: routed changed strip top of run 028, 5796.48 x 1164.24 um, laid out from the delivered netlist with the strip's floorplan

The changed top is the delivered netlist (6,139 synthesized cells of its own, 16 more than release
1.5's for the mends) laid out with the strip's floorplan, pins, hooks and settings. Global routing
ended with an overflow of 5 tracks on 5 gcell edges, and detailed routing with no violation.

Its boundary check failed in run 029 on the kick return from lane 2: the top took 8 ps more than
its share at slow, 26 ps in the layout's own extraction with the lanes' budget views. The path runs
from the lane's bunch pin through a chain of inverters to an ``inv_1`` and a ``nor2_1`` that each
drive seven or eight gates of the 104:1 mask multiplexer, and on to ``lane_keep[2]``. The repair
after global routing had left it its margin on estimated wires. The setup repair on the routed
database (``flow/common/setup_eco.tcl``, ``SETUP_ECO_MARGIN`` = 30 ps) mends it:

.. code-block:: text

   2 endpoints with setup slack below 0.03 ns
   u_kick_merge.lane_keep[2]$_DFF_P_/D: _04827_ sg13g2_nor2_1 to sg13g2_nor2_2, slack -0.026 to -0.007 ns
   u_kick_merge.lane_keep[2]$_DFF_P_/D: rebuffer2673 sg13g2_inv_1 to sg13g2_inv_2, slack -0.007 to 0.120 ns
   u_lane3/cfg_addr[5]: rebuffer7656 sg13g2_inv_2 to sg13g2_inv_4, slack -0.005 to 0.197 ns
   cells resized: 3; fill and decap cells removed around them: 92
   nets routed again: 6
   u_kick_merge.lane_keep[2]$_DFF_P_/D: setup 0.121 ns after the change (was -0.026)
   u_lane3/cfg_addr[5]: setup 0.439 ns after the change (was -0.005)

The boundary check then passes at both corners; the tightest groups are the kick return from lane
3 (+0.050 ns of the top's share at slow) and lane 2 (+0.129 ns), and the register bus into lane 3
(+0.269 ns).

The views check fails on the changed top in shift mode at slow: ``scan_en``'s setup slack reads
17.4763 ns through the Liberty view and 17.4631 ns in the sign-off, 13.2 ps optimistic against a
tolerance of 10 ps, before and after the setup repair (which does not touch the ``scan_en`` tree).
Every other port agrees within 10 ps. The cause is not traced; it stays a listed miss.

The derivative
--------------

.. image:: 028-bbf_top_2x2_routed.png
   :alt: routed derivative of run 028, 3190.56 x 1999.62 um, with release 1.6's floorplan

The derivative lays out the same netlist with release 1.6's floorplan. Global routing ended with
an overflow of 8 tracks, as in run 026. In the layout's extraction the read of
``u_capture.pending_data[19]`` into the data input of capture SRAM 0 missed hold by 37 ps at slow
(28 ps at sign-off): the detailed route made it 0.36 ns faster than the global route's wires, on
which the repair had left it 0.19 ns. The hold repair on the routed database
(``flow/common/hold_eco.tcl``, ``HOLD_ECO_MARGIN`` = 30 ps) mends it:

.. code-block:: text

   corner slow: 1 endpoints with hold slack below 0.03 ns
   u_capture.u_capture0.u_macro/A_DIN[19]: hold -0.037 ns, sg13g2_dlygate4sd1_1 hold_eco_0 added (hold 0.154, setup 5.786 ns before legalizing)
   fill and decap cells removed around the new cells: 50
   hold_eco_0 sg13g2_dlygate4sd1_1 280.80 143.64
   u_capture.u_capture0.u_macro/A_DIN[19]: hold 0.188 ns after the change (was -0.037), setup 5.758 ns
   corner fast: 0 endpoints with hold slack below 0.03 ns

48 fill cells took the gaps back; the decap lost with the other two cells was not measured. The
kit's extra DRC rules passed on the derivative's GDS of run 028 (``signoff/bbf_top_2x2.drc.toml``,
862 rules in 1309 s; density not checked).

Sign-off figures
----------------

.. list-table:: Release 1.7's tops against release 1.4's top (sign-off at 6.65 ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Changed strip top
     - Derivative
     - Release 1.4's top
   * - Run
     - 030
     - 029
     - 029
   * - Setup at slow, worst path
     - +0.226 ns, capture SRAM 0 read into ``u_capture.read_data``
     - +0.270 ns, capture SRAM 1 read into ``u_capture.read_data``
     - +0.541 ns, capture SRAM 0 read
   * - Hold at fast
     - +0.080 ns
     - +0.046 ns
     - +0.096 ns
   * - Flat setup, hold (own check)
     - +0.108, +0.040 ns
     - +0.108, +0.040 ns
     - +0.108, +0.040 ns
   * - Core clock insertion, skew over every core flop (slow)
     - 2.16, 0.17 ns
     - 1.90, 0.26 ns
     - 2.67, 0.31 ns
   * - Top's share at the lane pins, worst
     - +0.050 ns (kick return, lane 3)
     - +0.324 ns (kick return, lane 2)
     - +0.206 ns (kick return, lane 3)
   * - Power at slow, typical, fast
     - 153.55, 183.60, 228.85 mW
     - 153.63, 183.65, 228.89 mW
     - 153.33, 183.29, 228.45 mW
   * - Power at 137.5 MHz, typical
     - 180.08 mW (working build, run 030's layout)
     - 180.17 mW
     - 179.80 mW (run 026)
   * - Static IR drop, top
     - 0.88%
     - 0.32%
     - 0.88%
   * - Mutants, all and control
     - 86.7% and 90%
     - 86.7% and 90%
     - 93.3% and 95%
   * - Coverage, lines and branches
     - 100% and 98.8%
     - 100% and 98.8%
     - 100% and 99.7%
   * - Spare reach, farthest flop
     - 237 to 254 um (50 clusters)
     - 229 to 260 um (57 clusters)
     - 276 to 285 um

The mutants check passes at 86.7% on the delivered top, against 90% in release 1.6. Two of its
four survivors of the whole design are new, both in the sample FIFO's write stop: its test-mode
multiplexer inverted, so that the reset pin clears the input register at once, and its output
stuck at 1, so that the writes never stop. The bench asserts every reset at one instant and offers
no word during a reset, as the interface asks, so it cannot see them; the reset arrival skew
check's write-stop item fails on both (its self-test), and they are the reason for that item.
