Run 008: 48-cycle quiet gap after a flush
=========================================

This run follows the one RTL change after the freeze (commit ``581b979``). Its reason is the
bench run ``flush_refresh``. At two refresh multipliers a refresh writes its gain up to 48 core
cycles after the tapped sample reaches the lane, and the distributor dealt again 20 core cycles
after the last word dealt before a flush. A directed run with its restart 22 core cycles after a
marker that tapped lane bunch 0 showed the hazard:

.. code-block:: text

   first mismatch: kick word 937, the first kick after flush 0, lane bunch 0 of lanes 0, 1 and 3
   expected 0329fc08fe76072e, got 032efc08fe780723
   lane 0: tapped sample at cycle 6877, tap 6880, gain write 6910; next sample 6899, gain read 6900

The distributor now deals again only 48 core cycles after the last word dealt, and the model
counts the gap as 44 words (48.4 core cycles; 43 words are 47.3). On the RTL before the change the
committed ``flush_refresh`` run fails, and the other 11 runs pass on both:

.. code-block:: text

   fail run/test=flush_refresh: BENCH FAIL at 57776.570 ns: kick word 1769: expected 1 030a0374013001ad,
   got 1 020e052801dcff96, after: [57600.438 ns] flush 1: marker words 1794 and 1796 sent 22.02 core
   cycles apart

The change lies in the top's distributor, so the lane's netlist and layout are those of run 007.
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``f0c8229`` signed off the
lane, with the locked limits compared this time, and failed the top on one pin:

.. code-block:: text

   SIGNOFF PASS bbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2715/Y 302.7 fF (at most 300)
   SIGNOFF FAIL bbf_top (not signed off): 29 passed; failed: electrical

Every other check of the top passed, with setup +0.216 ns and hold +0.050 ns. The inverter
``rebuffer2715`` (``sg13g2_inv_1``) was repaired to its limit on estimated wires and read 2.7 fF
over it once extracted. The top now repairs capacitance to 10% below the limit (``CAP_MARGIN``).
Laid out again, it passes the ``electrical`` and ``slack`` checks with setup +0.483 ns and hold
+0.043 ns, and run 009 repeats the whole sign-off from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 007
     - Run 008
   * - Synthesized cells
     - 8,677
     - 8,715
   * - Setup and hold slack (ns, sign-off)
     - +0.481 and +0.104
     - +0.216 and +0.050
   * - Capacitance over the limit
     - none
     - 1 pin, 302.7 fF against 300
