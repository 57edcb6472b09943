Runs 016 and 017: release 1.2, single capture in the metal layers
==================================================================

Release 1.2 adds single capture (``CAPTURE_CTRL[1]``) and reads ``ID`` as 0x0BBF0002, as a change
of the top's metal layers on the spare cells of release 1.1. Run 016 is the working build of this
change: ``make place`` rebuilt both levels of release 1.1 from an empty build folder, the sign-off
passed on both (``SIGNOFF PASS bbf_lane``, 30 passed, and ``SIGNOFF PASS bbf_top``, 31 passed, with
the record of run 014 compared), and the changed top was laid out, checked and signed off with
``signoff run signoff/bbf_top_eco1.toml --record`` (``SIGNOFF PASS bbf_top_eco1``, 31 passed, 20
figures written to ``runs/signoff.csv``). Run 017 is the release run, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of ``dafa4f9`` with an empty build
folder. Every step passed in 50 minutes: the sign-off of the lane and of the top of release 1.1
(``SIGNOFF PASS``, 30 and 31 passed) and of the changed top (``SIGNOFF PASS bbf_top_eco1``, 32
passed), all with the release bars and the record compared, every own check of both tops, both view
checks, the masks and their self-test, the spare-list test and the timing of the changed nets. Its
routed DEFs of the lane, the top and the changed top are byte for byte those of run 016.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        45 of 45 items passed, 79 s
   PASS  frozen       12 of 12 items passed, 127 s
   PASS  gatesim      24 of 24 items passed, 164 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  lvs          11 of 11 items passed, 466 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbf_top_eco1: 32 passed; not applicable: rebuilt, faults

   LATENCY 18 core cycles, 187187 words (17 core periods from the read edge to the write edge)
   PASS ID read: 0bbf0002
   PASS top    flops on chains              10290 on chains, 10290 in the netlist, with spare_flop_23
   PASS stream identity: 0 of 48 checks failed
   BOUNDARY CHECK PASS
   VIEWS CHECK PASS
   ECO TIMING PASS
   MASK XOR PASS
   MASKS SELF-TEST PASS
   SPARE LIST TEST PASS

.. image:: 016-bbf_top_eco1_changed.png
   :alt: north band of the changed top between x 900 and 2500 um, spares in use marked red with their
         cluster, rerouted nets yellow, lanes blue below

The change
----------

The patched RTL adds a flop, a clear of ``CAPTURE_CTRL[0]`` in the cycle of the capture write of
entry 255 while the flop is 1, with a register write in the same cycle taking precedence, and the
new read values of offsets 0x00 and 0x06. The script ``flow/bbf_top_eco1/eco.tcl`` builds this from
spares on the routed top of release 1.1. The nets it needs (the register write of
``CAPTURE_CTRL``, the capture write of entry 255, the offset decodes of 0x00 and 0x06) were found
by simulating the routed netlist with random register states and matching each net's response to
the wanted function. The equivalence check against the patched synthesis then covers every use.

.. list-table:: Spares in use (run 016)
   :header-rows: 1

   * - Function
     - Cells
     - Distance to what they join
   * - ``CAPTURE_CTRL[1]``
     - ``spare_flop_23``, load multiplexer ``spare_mux_22``, write-data buffer ``spare_buf_21``
     - 207 um, 40 um, 186 um
   * - stop after entry 255
     - ``spare_nand_23``, ``spare_nand_22``
     - 123 um, 423 um
   * - ``ID`` and read-back of bit 1
     - ``spare_mux_23``, ``spare_mux_24``, ``spare_nor_23``, ``spare_buf_23``, tie of cluster 23
     - 166 to 497 um
   * - scan
     - ``spare_mux_25``, ahead of the ``CAPTURE_CTRL[0]`` flop on chain 8
     - 648 um

The sign-off's frozen check of the changed top against the routed DEF of release 1.1:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27

Four layouts came before this one:

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause and fix
   * - spares taken in the order of the logic
     - slew 1.329 ns at ``spare_mux_21/A1`` against 1.0 ns
     - an AOI cell of the read multiplexer drove 766 um to the fourth-nearest cluster; the read-back
       now takes its spares first
   * - signal layers set to Metal2 to Metal4 for the routing
     - 41,801 router violations
     - every net with wire on Metal5 broke the new range; the range is now set on the touched nets
       alone
   * - write data from the register-port flop, then from a buffered copy
     - boundary check: register bus to lane 3 at -0.174 ns (+0.130 in release 1.1); then frozen:
       ``Via4_YX gone`` on the copy
     - a 1 mm new load on the flop that also drives the lane bus; the copies are wired on Metal5 and
       were rerouted; now a spare buffer beside the flop drives the write data
   * - nets that only gain a pin rerouted without a layer range
     - frozen: new Via4 on 6 nets
     - such nets now keep their wires, and every touched net has the range

Masks
-----

``make masks-eco1`` XORs the two GDS files layer by layer.

.. code-block:: text

   scope    layer           gds    base  xor_polygons  xor_area_um2
   bbf_top  Metal2.drawing  10/0   no    51            52.3170
   bbf_top  Via1.drawing    19/0   no    17            0.5491
   bbf_top  Via2.drawing    29/0   no    67            2.4187
   bbf_top  Metal3.drawing  30/0   no    61            1258.7772
   bbf_top  Via3.drawing    49/0   no    58            2.0938
   bbf_top  Metal4.drawing  50/0   no    29            364.0260
   MASK XOR PASS

The self-test moved one cell in a copy of the release 1.1 GDS and saw ``MASK XOR FAIL`` on Activ,
GatPoly, Cont and pSD, and added one wire and saw Metal2 alone.

Timing of the new wires
-----------------------

``make eco-timing`` takes the worst slack through each of the 27 changed nets, on the sign-off's
parasitics and constraints of the changed top. The worst are +1.228 ns of setup at slow (the capture
write of entry 255, which now also reaches the enable's clear) and +0.324 ns of hold at fast (the new
flop's output, in both modes). No hold buffer was needed.

.. list-table:: Worst slack through a changed net (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +1.228
     - +0.916
     - +4.693
     - +0.324
   * - shift
     - +3.865
     - +0.916
     - +5.675
     - +0.324

The top's own figures did not move: setup +0.286 ns and hold +0.024 ns in the sign-off, +0.443 and
+0.034 ns flat, 2.44 ns of insertion and 0.37 ns of skew, and +0.130 ns at the lane pins.

The two extractions at the capture SRAMs
----------------------------------------

The top of release 1.1 repairs hold with a margin of 0.3 ns, because the sign-off's extraction put
a capture SRAM's clock pin later than the layout's own. ``scripts/eco_timing.tcl`` reads both on
the changed top, whose clock tree is that of release 1.1, and gives the late clock arrival:

.. list-table:: Clock arrival (ns), sign-off's extraction against the layout's own
   :header-rows: 1

   * - Pin
     - Slow, sign-off
     - Slow, layout
     - Fast, sign-off
     - Fast, layout
   * - mean of the top's 1921 flops
     - 2.386
     - 2.242
     - 1.105
     - 0.948
   * - ``u_capture.u_capture0.u_macro/A_CLK``
     - 2.420
     - 2.191
     - 1.146
     - 0.930
   * - ``u_capture.u_capture1.u_macro/A_CLK``
     - 2.413
     - 2.181
     - 1.132
     - 0.917

Against the mean flop, the sign-off puts the SRAM clock pins 0.027 to 0.034 ns later at slow and
0.027 to 0.041 ns later at fast, and the layout's extraction 0.051 to 0.061 ns and 0.018 to 0.031 ns
earlier. The
two differ by up to 0.09 ns at slow and 0.06 ns at fast. ``scripts/clock_resistance.py`` sums the
clock path from the root to each pin (``make eco-extraction``, typical corner):

.. code-block:: text

   path                                nets  C_first_pF  R_first_ohm  C_second_pF  R_second_ohm
   u_capture.u_capture0.u_macro/A_CLK  11    1.169       9098         1.193        5103
   u_capture.u_capture1.u_macro/A_CLK  11    1.105       8386         1.125        4735
   mean of 359 leaves                  -     0.722       6393         0.736        3221

The capacitance agrees within 2%, but the sign-off's extraction gives the clock wires about twice
the resistance of the layout's own. The SRAMs hang on a longer and more resistive branch than the
mean flop, so the doubling delays them more, and that is the cause of the difference. Why the
layout's extraction rules give half the resistance was not traced.

Release 1.1 record
------------------

The release 1.1 record gave the lane's mean insertion for the budget views as 0.784 ns, with arcs of
2.632 and 4.209 ns. The build of run 016 printed 0.7030, 2.7130 and 4.1324 ns at slow (0.2986,
3.1174 and 3.7472 ns at fast), and its top gave the sign-off figures recorded by run 014 to the
last digit (setup +0.28633 ns, hold +0.023685 ns), so those are the figures that built the released
top. The record of runs 014 and 015 is corrected.

What was not checked
--------------------

- The restart pulse that a write of 1 in the completing cycle does not send is seen at no port and
  not tested.
- The stream case's collision lands in the completing cycle at the stream bench's clock phases only.
- The scan-shift check names the new flop as one on the chains, and checks the count and the chain
  lengths, not its place in chain 8.
- The layout's extraction rules were not compared with the sign-off's rule by rule.
