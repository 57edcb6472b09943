Antares-BBF specification
=========================

Antares-BBF is the processing block of a bunch-by-bunch feedback chip for one transverse plane of a storage ring with 416 bunches at 499.65 MHz RF.
Each bunch is sampled once per turn, a Kalman observer per bunch tracks its betatron motion, and a kick for it goes to the DAC driver.
The product is built in IHP SG13G2 at a core clock of 150 MHz, and it also runs at the 137.5 MHz of earlier releases.
The same RTL is synthesized for sky130 as a reference netlist.

The ADC receiver sends 48-bit words of four 12-bit samples and a turn marker.
They cross into the core clock through a FIFO.
A distributor aligns the stream to the turn marker and deals the four samples of a word to four lanes, one for each bunch number mod 4.
A lane predicts, updates and kicks one bunch per core cycle, and refreshes the covariance and gain of its bunches on a few shared multipliers.
A merge puts the kicks back in bunch order, applies the fill-pattern mask and writes 64-bit kick words into a second FIFO towards the DAC driver.
Ports and registers are specified in the interface document.


Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - Turn
     - 416 / 499.65 MHz = 832.6 ns (1.2011 MHz)
   * - Sample clock ``sample_clk``
     - 124.9 MHz (RF/4), 8.006 ns, 104 words per turn
   * - Core clock ``core_clk``
     - 150 MHz, 6.667 ns, 124.9 cycles per turn (signed off at 6.65 ns), or 137.5 MHz, 7.272 ns, 114.5 cycles per turn
   * - Register clock ``reg_clk``
     - 25 MHz, 40 ns
   * - Bunches per lane
     - 104, one from each sample word

The three clocks are mutually asynchronous.
Because a sample word holds four consecutive bunches, the four lanes receive their samples in the same core cycle and run in lockstep.
A lane sees a sample in about 83% of core cycles at 150 MHz (104 of 124.9) and 91% at 137.5 MHz (104 of 114.5).
A backlog in the sample FIFO can raise that to one sample per cycle for a few words, and the lanes do not stall.

The core clock is signed off at 6.65 ns (150.4 MHz), which meets 150 MHz, and the part must still run at 7.272 ns.
We do not sign off at 6.667 ns, because the testbenches round the half period to 1 ps and run the core at 6.668 ns there.
Six such periods lie within 8 ps of the 40 ns register period, so the register edges keep nearly one phase against the core edges, and the locked testbench's ``freeze`` stimulus finds no register phase for its trials and fails.
The same happens at 6.66 ns. From 6.658 ns down to 6.56 ns, the lowest period tried, the phase drifts far enough within the stimulus search.


Levels and units
----------------

There are two levels.
``bbf_lane`` is a hardened partition, placed four times as ``u_lane0`` to ``u_lane3`` with no parameter override.
``bbf_top`` holds the lanes, the top logic and two SRAMs.
Shared widths, ``GAIN_MULTS`` and the quarter-wave table live in the package ``bbf_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Unit
     - Level
     - Clock
     - Function
   * - ``bbf_sample_fifo``
     - top
     - sample to core
     - 8-word FIFO of 49 bits (turn marker and 48 data bits), Gray pointers
   * - ``bbf_distributor``
     - top
     - core
     - turn alignment, lane rotation, bunch number per lane, transport to the lanes
   * - ``bbf_state_path``
     - lane
     - core
     - predict, innovation, update and kick, one bunch per cycle, taps for the refresh
   * - ``bbf_gain_pipe``
     - lane
     - core
     - covariance and gain refresh on ``GAIN_MULTS`` shared multipliers
   * - ``bbf_recip``
     - lane
     - core
     - reciprocal seed and Newton steps, on the shared multipliers
   * - ``bbf_lane_ctrl``
     - lane
     - core
     - lane registers, memory windows, port arbitration, clear sweep
   * - ``bbf_kick_merge``
     - top
     - core
     - lane order, 416-bit fill mask, kick FIFO write, capture select
   * - ``bbf_kick_fifo``
     - top
     - core to sample
     - 8-word FIFO of 65 bits (turn marker and four kicks), Gray pointers
   * - ``bbf_capture``
     - top
     - core
     - innovation and kick of one bunch over 256 turns, two buffers
   * - ``bbf_reg_port``
     - top
     - register and core
     - four-phase register port, core-side register bus
   * - ``bbf_regs``
     - top
     - core
     - top registers, decode to the lanes, the mask and the capture buffers
   * - wrappers
     - both
     -
     - ``bbf_mem_2p_256x32``, ``bbf_mem_1p_256x48``, ``bbf_mem_1p_256x32``, ``bbf_clock_gate``, ``bbf_sync`` and ``bbf_reset_sync``, each with an IHP body and a sky130 body


Observer
--------

The oscillator of each bunch is kept in the two-state form (x1, x2), this turn's and last turn's position estimate.
Values are signed two's complement numbers unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - Value
     - Bits
     - Format and unit
     - Held in
   * - y
     - 12
     - ADC LSB
     - sample word
   * - x1, x2, e
     - 16
     - 1/16 ADC LSB
     - state word, innovation output
   * - k1, k2
     - 16
     - Q1.15
     - gain word
   * - a, b
     - 16
     - Q2.14
     - ``COEF_A``, ``COEF_B``
   * - g
     - 16
     - Q4.12, DAC LSB per ADC LSB
     - kick parameter word [15:0]
   * - phi
     - 16
     - unsigned, a full circle is 2^16, bits [15:8] used
     - kick parameter word [31:16]
   * - r
     - 16
     - covariance units
     - kick parameter word [47:32]
   * - q
     - 16
     - covariance units
     - ``PROCESS_NOISE``
   * - p11, p12, p22
     - 16
     - covariance units
     - covariance word
   * - u
     - 16
     - DAC LSB
     - kick output

Two functions are used below.
``sat16(v)`` clamps v to [-32768, 32767].
``round_shift(v, n)`` is (v + 2^(n-1)) >> n with an arithmetic (floor) shift, for n of at least 1.
Products and sums are exact before the rounding step that follows them.

State path
~~~~~~~~~~

For a sample y of lane bunch n, the lane reads the state word {x2, x1}, the gain word {k2, k1} and the kick parameter word {r, phi, g} of word n, and computes::

   x1p = sat16(round_shift(a*x1 + b*x2, 14))
   x2p = x1
   e   = sat16(16*y - x1p)
   x1n = sat16(x1p + round_shift(k1*e, 15))
   x2n = sat16(x2p + round_shift(k2*e, 15))
   state[n] = {x2n, x1n}

The kick coefficients come from the kick parameter word alone, in parallel with predict and update.
The shift by 16 in the kick removes the 12 fraction bits of g and the 4 fraction bits of the state unit::

   m    = phi[15:8]
   cphi = sat16(round_shift(g * cos8(m), 15))
   sphi = sat16(round_shift(g * sin8(m), 15))
   u    = sat16(round_shift(cphi*x1n + sphi*x2n, 16))

``sin8`` and ``cos8`` read a quarter-wave table of 65 entries, Q[i] = round(32767 sin(2 pi i / 256)) for i = 0 to 64.
Q[0] is 0, Q[64] is 32767, and no entry is a tie.
With quadrant c = m[7:6] and step i = m[5:0], sin8(m) is Q[i], Q[64-i], -Q[i] or -Q[64-i] for c = 0, 1, 2 or 3.
cos8(m) is sin8((m + 64) mod 256).

The lane outputs u as ``kick_data``, e as ``kick_innov`` and n as ``kick_bunch``.
The state path holds eight 16-by-16 multipliers.

Taps
~~~~

The state path chooses the bunches whose gain is refreshed.
Each lane keeps a tap phase, reset to S-1, where S is the stride of the refresh schedule (see below).
At each sample of lane bunch 0 the phase first advances by one, wrapping from S-1 to 0.
The sample of bunch n is then tapped when n mod S equals the phase and ``GAIN_FREEZE`` is 0.
The phase also advances while taps are frozen.
A tap hands (n, r) to the gain pipe, with r from the kick parameter word just read.
Each bunch is therefore refreshed once every S turns.


Gain refresh
------------

The refresh of bunch n is one Riccati step.
It reads the covariance word {p22, p12, p11} of n and takes a, b and q from the lane registers at its start, and r from the tap::

   m11  = sat16(round_shift(a*p11 + b*p12, 14))
   m12  = sat16(round_shift(a*p12 + b*p22, 14))
   p11p = sat16(round_shift(a*m11 + b*m12, 14) + q)
   p12p = m11
   p22p = p11
   s    = min(32767, max(1, p11p + r))
   y, z = reciprocal(s)
   k1   = sat16(scale(p11p*y, 14 - z))
   k2   = sat16(scale(p12p*y, 14 - z))
   p11  = sat16(p11p - round_shift(k1*p11p, 15))
   p12  = sat16(p12p - round_shift(k1*p12p, 15))
   p22  = sat16(p22p - round_shift(k2*p12p, 15))
   covariance[n] = {p22, p12, p11}
   gain[n] = {k2, k1}

Here ``scale(v, 0)`` is v and ``scale(v, h)`` is round_shift(v, h) for h of 1 to 14.

Reciprocal
~~~~~~~~~~

``bbf_recip`` normalizes s and refines a seed with two Newton steps::

   z  = leading zeros of s as a 15-bit value (0 to 14)
   sn = s << z                          (16384 to 32767)
   y  = Y0[sn[13:10]]
   repeat twice:
      t = round_shift(sn*y, 15)
      w = 32768 - t                     (unsigned, 17 bits)
      y = min(32767, round_shift(y*w, 14))

The seed Y0[j] = round(2^20 / (33 + 2j)) for j = 0 to 15 is 1/sn in Q2.14 at the middle of each sixteenth of [0.5, 1), and no entry is a tie.
The gains then take the shift 14 - z to undo the normalization.

Schedule
~~~~~~~~

A refresh takes 15 multiplies: 4 for m11 and m12, 2 for p11p, 4 for the Newton steps, 2 for k1 and k2 and 3 for the update.
They run on ``GAIN_MULTS`` shared multipliers under a modulo schedule with an initiation interval of S cycles.
The product y*w has a 17-bit factor and still takes one multiplier slot.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 22 22

   * - ``GAIN_MULTS``
     - Stride S
     - Slots per refresh
     - Taps per lane per turn
     - Slot starts per turn
   * - 2
     - 9
     - 18
     - 11 or 12
     - 12.7
   * - 3
     - 6
     - 18
     - 17 or 18
     - 19.1
   * - 4
     - 5
     - 20
     - 20 or 21
     - 22.9

The schedule keeps these rules:

* Each multiply has a fixed unit and a fixed start offset from the refresh start.
  No two multiplies use one unit at offsets that are equal mod S, so refreshes that start S cycles apart never meet on a unit.
* A refresh starts only on the boundary of a free-running S-cycle slot counter.
  Two starts that are not a multiple of S apart could meet on a unit.
* Taps wait in a two-entry queue.
  Within a turn taps are S samples apart, and a slot boundary comes every S cycles.
  At the turn wrap the phase moves by one, which brings two taps closer.
  At S = 6 and phase 5, bunch 101 is tapped and bunch 0 is tapped three samples later, while the first tap still waits for its slot boundary.
  One entry is not enough for that pair.
  The queue drains between wraps only while the sample clock stays below the limit derived under FIFO and tap-queue depths.
* The covariance memory has one port, and the schedule treats it as one more resource.
  The read of covariance[n] is at offset 0 and the write-back at an offset of a different residue mod S, and overlapping refreshes do not meet on the port.
  The gain pipe flags the cycles it uses, and register accesses to the covariance window take the others.
* The gain write goes to gain port B, which the gain pipe owns.
  From tap to gain write it takes of the order of 40 cycles (queue wait and slot alignment of up to 2S, the covariance read and the schedule), and the schedule must keep it under 100 cycles.
  At S = 9 the gain write lands at most 48 cycles after the tapped sample reaches the lane.
  While the distributor deals, a lane sees bunch n again after 104 cycles at the earliest, and a refresh tapped while bunch n is processed therefore completes before bunch n is processed again.
  After a flush, dealing resumes only 48 core cycles after the last word dealt, so the same holds across a flush.
  The reference model relies on this and applies a refresh right after the tapped sample.
* A refresh that has started always completes.
  ``GAIN_FREEZE`` stops new taps only, and its write is acknowledged once the queue and the pipe are empty.

The exact table of units and start offsets for each value of ``GAIN_MULTS`` is in the RTL of ``bbf_gain_pipe``.

The multiplier count is fixed in ``bbf_pkg`` at the first synthesis, at the value of 2, 3 or 4 that brings the lane nearest 18,000 placed cells, and before any expected stream is generated.
It is 2 (run 001).
The run records give the cell counts behind the choice.


Memories
--------

SRAM contents are not reset.
Each word is made of 16-bit fields.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 30 16 16

   * - Memory
     - Level
     - Words x bits
     - IHP macro
     - Word
     - Ports
   * - state
     - lane
     - 256 x 32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - {x2, x1}
     - read by the state path on A, write-back on B
   * - gain
     - lane
     - 256 x 32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - {k2, k1}
     - read by the state path on A, refresh write on B
   * - covariance
     - lane
     - 256 x 48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - {p22, p12, p11}
     - refresh read and write
   * - kick parameters
     - lane
     - 256 x 48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - {r, phi, g}
     - read by the state path
   * - capture 0 and 1
     - top
     - 256 x 32
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - {innovation, kick}
     - capture write, register read

The sky130 reference uses the kit's 32x256 SRAM with one read-write and one read port.
A two-port wrapper takes one macro (write on the read-write port, read on the read port), a 256x48 wrapper two macros and a 256x32 one-port wrapper one.
The register port reaches each lane memory in the cycles its users leave free (see Pipeline and latency).

The wrappers keep the same rules in both kits:

* Read data is on the output in the cycle after the address and enable, and it is held until the next read.
* A read and a write of the same address in one cycle return the new word.
* Writes are whole words, and the byte masks are tied to all ones.
* The macro's DLY inputs are tied to 1 and its BIST inputs to 0.

The IHP two-port macro leaves a same-address read and write undefined.
Its wrapper therefore registers a compare of the two addresses with a copy of the write data, and a mux returns the write data in the next cycle.
This covers a register write into the gain window in the cycle the state path reads the same bunch, which the testbench must hit.
The IHP one-port bodies raise the read enable with the write enable, and the macro then drives the written word itself (write-through).
The sky130 one-port bodies forward the write data themselves, because the sky130 macro model returns unknown data on a write.
The sky130 macro also drives read data only from the falling edge to just after the next rising edge, so its wrappers hold the word in a register.

We write these rules down as the wrappers' interface in the way "Tamal: Four Lines and Three Promises" does in its section "Three promises", which pins the read latency, the collision rule and the undefined first output of a block RAM.
That article's RAM returns the old word on a collision, and ours returns the new one.
That difference is why we state the rule and test it rather than take it from a macro, as its section "Why test a primitive you didn't write" argues.
The lesson "RAM write masks and read-during-write" shows that a macro without transparency returns stale data on a collision, and that an address compare, a write gate and a forwarding mux give write-first behaviour at the output.
The two-port wrappers contain that logic.
The same lesson shows that a partial write is cheap only where the mask reaches each bit, and that otherwise the merge with the old word falls to the wrapper.
We keep all writes whole, and the forwarding then needs no merge with an old word that the collision leaves undefined.
The register data is 32 bits wide, and the 48-bit windows stage their upper 16 bits in ``WIDE_HI`` rather than write part of a word.


Clear sweep
-----------

The Tamal article gets defined contents from the block RAM's initial values (section "One decision, made once and reused").
An SRAM macro has no such values.
After the core reset ends, each lane sweeps its four memories over all 256 addresses, one address per cycle, while the sweep owns all ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Memory
     - Value after the sweep
   * - state
     - 0
   * - gain
     - 0
   * - covariance
     - {p22, p12, p11} = {0x1000, 0, 0x1000} (``COV_START`` = 0x1000)
   * - kick parameters
     - 0

Each lane raises ``ready`` at the 258th core edge after ``core_rst_n`` rises, two edges of the reset synchronizer and 256 sweep cycles, and ``STATUS[0]`` reads 1 from the 259th edge.
In silicon the synchronizer can take one edge more.
``ready`` stays high until the next reset.
Until all four lanes are ready, the distributor drops samples and the top holds lane-window and broadcast accesses without acknowledge.
The capture buffers are not swept.


Pipeline and latency
--------------------

The latency from the sample FIFO read to the kick FIFO write is fixed at 18 core cycles, against a limit of 20.
Nothing in the path stalls.
The reference model's one-turn phase compensation assumes this fixed latency, which rules out pipelining the multiplier and SRAM paths further.

.. list-table::
   :header-rows: 1
   :widths: 10 12 54 24

   * - Top cycle
     - Lane cycle
     - Stage
     - Place
   * - 1
     -
     - sample FIFO read register (valid, turn, data)
     - north band
   * - 2
     -
     - distributor: alignment, rotation, bunch number per lane
     - north band
   * - 3
     -
     - transport register to the lanes
     - north band
   * - 4
     - n+1
     - lane input register, read addresses to state, gain and kick parameters
     - lane
   * - 5
     - n+2
     - SRAM read data (with the gain forward) registered
     - lane
   * - 6, 7
     - n+3, n+4
     - predict
     - lane
   * - 8
     - n+5
     - innovation
     - lane
   * - 9 to 11
     - n+6 to n+8
     - update, state write-back in n+8 (7 cycles after the read address)
     - lane
   * - 12 to 14
     - n+9 to n+11
     - kick multiply, sum, round and saturate
     - lane
   * - 15
     - n+12
     - lane output register (``kick_*``)
     - lane
   * - 16
     -
     - transport register from the lanes
     - south band
   * - 17
     -
     - lane order and fill mask
     - south band
   * - 18
     -
     - kick FIFO write
     - south band

Lane cycle n is the cycle in which the sample is at the lane input ports, and the lane latency is 12 cycles.
The coefficient and tap logic run beside predict and update from n+3.

The lane controller arbitrates the memory ports in this order:

* The state path has the state and gain read ports and the kick parameter port in every cycle in which it reads.
* The state write-back has state port B, and the refresh gain write has gain port B.
* The gain pipe has the covariance port in the slot offsets its schedule uses.
* Register accesses take the free cycles.

The rotation, the turn marker and a word-valid flag travel beside each word in a delay line from the distributor to the merge, and a flush clears the valid flags.


Distributor
-----------

The distributor counts words w from the marked word.
Position i of word w holds global bunch (4w + i - L) mod 416, where L is the rotation taken from ``TURN_LANE``.
It goes to lane (i - L) mod 4 as lane bunch ((4w + i - L) mod 416) div 4, and the lanes p of 4 - L and above get w - 1 (mod 104).
The distributor computes the bunch number of each lane separately for that reason.

It runs a state machine with the states IDLE, SYNC and DEAL.
The word count runs in SYNC and DEAL.
It is 0 at a marker, counts one per word and wraps after 103, and a marker is expected where it wraps to 0.
The pending rotation is ``TURN_LANE``, and it is copied to the rotation in use only at a marker, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 10 36 36 18

   * - State
     - Word
     - Action and next state
     - Counted event
   * - IDLE
     - any word without a marker
     - drop, stay
     -
   * - IDLE
     - marker, all lanes ready, no word dealt in the last 48 core cycles
     - take the pending rotation, deal with w = 0, go to DEAL
     -
   * - IDLE
     - marker otherwise
     - take the pending rotation, drop with w = 0, go to SYNC
     -
   * - SYNC
     - expected word with a marker, all lanes ready
     - take the pending rotation, deal, go to DEAL
     -
   * - SYNC
     - expected word with a marker, lanes not all ready
     - drop, stay with w = 0
     -
   * - SYNC
     - expected word without a marker
     - drop, go to IDLE
     - missing marker
   * - SYNC
     - marker on an unexpected word
     - drop, stay with w = 0
     - unexpected marker
   * - SYNC
     - other words
     - drop, stay
     -
   * - DEAL
     - expected word with a marker, pending rotation equal to the one in use
     - deal, stay
     -
   * - DEAL
     - expected word with a marker, pending rotation different
     - take the pending rotation, drop, go to SYNC with w = 0
     -
   * - DEAL
     - expected word without a marker
     - drop, go to IDLE
     - missing marker
   * - DEAL
     - marker on an unexpected word
     - drop, go to SYNC with w = 0
     - unexpected marker
   * - DEAL
     - other words
     - deal, stay
     -

A flush puts the distributor in IDLE at the core edge at which it asserts (section "Resets").
``DROP_COUNT`` counts each word received and not dealt, in all states, and ``MARKER_ERRORS`` counts the events in the last column.
A rotation change is not counted as a marker error.

A re-alignment gives up dealing for a whole turn on purpose.
With L = 0 in use and L = 1 written, bunch 415 is the last bunch of one turn and, in the next marked word, the first again, in lane 3 as lane bunch 103 both times.
The second read would come one cycle after the first, but the state write-back takes 7 cycles. It would read stale state, and its write-back would overwrite the first update.
An unexpected marker within 7 words of the last one does the same to bunch 0.
Dealing therefore resumes only at the next marker that arrives as expected, and no bunch is dealt again within 8 cycles of its last deal.
The 48-cycle gap after a flush covers the same hazard across a reset of the sample domain, lets all words dealt before the flush leave the 18-cycle pipeline before a new word follows it, and lets a refresh tapped by the last word dealt write its gain before that bunch is read again.
The quiet count is cleared in the cycle of each dealt word, and a marker starts dealing only if it reaches the distributor in the 48th core cycle after that word or later.
In our streams a word arrives on every sample clock, and every word leaves the sample FIFO at the same crossing delay after its sample edge.
Two words k apart therefore reach the distributor floor(k T_s / T_c) or one more core cycles apart, depending on the clock phase.
The model counts the gap in words and deals from N = ceil(48 T_c / T_s) words on, which span at least 48 core cycles at every phase.
A gap of N - 1 words is too short at every phase only while (N - 1) T_s <= 47 T_c.
Where it spans more, its outcome depends on the phase, and the model stops on a case that relies on it.

.. list-table:: Quiet gap in sample words
   :header-rows: 1
   :widths: 22 16 8 27 27

   * - Core clock
     - 48 T_c
     - N
     - N T_s
     - (N - 1) T_s
   * - 150.4 MHz (6.65 ns)
     - 319.20 ns
     - 40
     - 320.24 ns (48.16 T_c)
     - 312.23 ns (46.95 T_c)
   * - 137.5 MHz (7.272 ns)
     - 349.06 ns
     - 44
     - 352.26 ns (48.44 T_c)
     - 344.26 ns (47.34 T_c)

At 6.65 ns the 40 words exceed 48 core periods by 1.04 ns only.
This holds in the testbenches, whose clocks neither drift nor jitter and whose edges lie on a 1 ps grid.
Their core half period of 3.325 ns is exact, so the margin is the same there.
In silicon a core clock 0.33% slow against the sample clock, or a synchronizer flop that resolves a cycle late for the last dealt word, can take 40 words below 48 cycles.
The distributor then deals one turn later than the model predicts.
This moves only the turn at which dealing resumes, because the hazards above are covered by the 48 cycles that the RTL counts and not by the model's count.
At 137.5 MHz a gap of 43 words deals at some phases only, and no case uses it.


Merge, fill mask and capture
----------------------------

The merge takes the four lane outputs from the south transport register, rotates them back into position order with the rotation that travelled with the word, and writes one kick word per dealt word.
Output word n therefore carries the kicks for the bunches of dealt input word n in the same positions, and its turn marker is that word's marker.

The fill mask has one bit per global bunch, written as 13 words of 32 bits.
The kick of bunch B is sent as u when bit B is 1 and as 0 otherwise.
Its 416 flops sit in ``bbf_kick_merge`` in the south band, next to the stage that reads them in one cycle, behind one ``bbf_clock_gate`` per mask word, enabled by that word's write.
The reset value 0 sends no kick until software writes the mask.

The capture records the innovation and the kick after the mask of one global bunch, once per dealt turn, in two alternating buffers of 256 entries.
Only dealt words are recorded, since only they reach the kick FIFO.
The capture takes a word into its input register at the edge of the word's kick FIFO write (top cycle 18) and writes the entry at the next edge.
A flush that takes effect before that kick FIFO write drops the entry, and so does a core reset that asserts before it, because the core reset clears the merge's output valid flags at once through the flush.
A core reset that asserts after it still writes the entry, since the capture's own reset comes at least two core edges after ``core_rst_n`` falls (section "Resets").
Enabling the capture restarts the write index at 0 only on a change of the enable from 0 to 1.
From release 1.2 a single capture (``CAPTURE_CTRL[1]``) clears the enable in the cycle in which it writes entry 255, so it stops after one full buffer and keeps both.
The register decoder takes that cycle from ``completing`` of ``bbf_capture``, and a register write in the same cycle is applied after the stop and takes precedence.
From release 1.5 a grow-damp start (``CAPTURE_CTRL[2]``) sends every kick as 0 for ``GROW_TURNS`` dealt turns from the next marker and makes the capture wait for that marker (section "Release 1.5: open-loop turns on the routed top").
The register-level behaviour is in the interface document.


Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - func
     - core 150 MHz (or 137.5 MHz), sample 124.9 MHz, register 25 MHz
     - 0
     - 0
   * - shift
     - every clock port at 25 MHz
     - 1
     - free, so that shift and capture paths are both timed

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps in both modes.
Timing is signed off at the slow corner (1.08 V, 125 C) and at the fast corner.
The sample and kick ports are timed against ``sample_clk`` itself, the RF/4 clock that the receiver delivers at the boundary.

The design has full scan, with chains by clock domain:

* Each lane has 2 chains on its core clock.
* The top adds 2 core chains, 1 sample chain and 1 register chain.
* The top has 12 scan ports, ``scan_in[11:0]`` and ``scan_out[11:0]``.
  Indices 0 to 7 are the lane chains (lane 0 chains 0 and 1 on 0 and 1, up to lane 3 on 6 and 7), 8 and 9 the top core chains, 10 the sample chain and 11 the register chain.
* No chain ends on a synchronizer's first stage, so that the flop that samples another clock does not drive a scan output.
* ``test_mode`` bypasses the reset synchronizers, so that the reset ports control all flops in scan.

The chains are stitched by the flow after placement, and the RTL ties the scan outputs to 0.

Scan enable
~~~~~~~~~~~

In the shift mode ``scan_en`` is timed against the core clock, with the tester's minimum input delay of 0.1 ns counted from the mean arrival at the top's core registers.
It reaches 2,593 pins: the scan flops and clock gates of the top on all three clocks, and the ``scan_en`` pins of the four lanes.
Hold at a pin asks for a delay from the port of at least

   d_min = t_late + t_hold + 0.05 ns - (t_ref + 0.1 ns)

where t_late is the late clock arrival at the pin's register, t_hold its hold time, t_ref the early arrival at the reference register and 0.05 ns the hold uncertainty.
At the lane pins, t_late + t_hold is the lane's clock pin arrival plus the hold arc of its timing view.

.. list-table:: Least delay from ``scan_en`` that hold asks for, and the delay there (run 023, ``scripts/scan_enable_paths.tcl``)
   :header-rows: 1

   * - Pins
     - d_min, fast (ns)
     - d_min, slow (ns)
     - Shortest path, fast (ns)
     - Longest path, slow (ns)
   * - top, core clock
     - 0.017
     - 0.069
     - 0.527
     - 9.196
   * - lanes
     - -0.124
     - -0.375
     - 0.903
     - 8.335
   * - top, register clock
     - -0.761
     - -1.638
     - 0.575
     - 4.192
   * - top, sample clock
     - -0.708
     - -1.510
     - 1.710
     - 8.279

The top's core registers are clocked up to 0.18 ns after the reference at the fast corner, and the hold time of their scan-enable pins is about -0.1 ns, so hold asks for no more than 17 ps.
The sample and register clocks reach their registers 0.7 ns or more before the core reference, and the lanes' own trees put their flops after their pins.
Hold therefore needs no delay cell on ``scan_en``, and none stands there: its 615 buffers and inverters come from the placement's timing-driven rebuffering (482) and the fanout repair (132), with the input buffer.
They form a fanout tree for the 2,593 pins, which the placer strings across the 5.8 mm of the die because the enable's setup is left free in the layout.
Its longest path holds 25 cells and takes 9.2 ns at the slow corner, against 18.9 ns of setup slack in the 40 ns shift period and 0.54 ns of hold slack at the fast corner.

Two trial layouts timed ``scan_en`` against one core period to the core registers and the lanes instead (run 023's record).
They cut the longest path to 13 to 16 cells and 4.0 to 4.4 ns, but kept 553 to 630 cells and took the top's functional setup slack from +0.54 ns to +0.04 and +0.13 ns.
The string stays, because it does not come from hold and a shorter one saves no cells and costs the functional margin.


Registers that load under an enable are clocked through ``bbf_clock_gate`` (IHP ``sg13g2_slgcp_1``) from release 1.3 on.
Before, only the configuration bank and the 13 fill-mask words were gated, and every other register with an enable clocked in every cycle through a hold multiplexer.
A gate's enable is the OR of every condition under which its registers loaded before, so each register holds the same value in every cycle as without the gate.
Registers with an asynchronous reset add their own synchronized reset to the enable, so that the gate is open while the reset is asserted.
The test enable comes from ``scan_en``, and gated flops shift in scan.
Registers that load in nearly every cycle, such as the state path's pipeline, stay ungated.

.. list-table:: Clock gates added in release 1.3
   :header-rows: 1
   :widths: 30 40 30

   * - Level and unit
     - Registers
     - Enable
   * - top, kick FIFO (core clock)
     - each of the 8 entries (65 bits), one gate an entry
     - write of that entry
   * - top, sample FIFO (sample clock)
     - each of the 8 entries (49 bits), one gate an entry
     - write of that entry
   * - top, register port
     - ``bus_*`` and ``core_rdata`` (core clock), ``held_*`` and ``reg_rdata`` (register clock)
     - start of a request, its acknowledge
   * - top, capture, distributor, registers
     - read data, write index, completion count, drop and marker-error counters, ``CAPTURE_BUNCH``
     - their own load conditions
   * - lane, gain pipe
     - the value store (448 bits), bunch and lead copies, one gate for each of the 8 load slots of the stride
     - the slot's phase of the slot counter
   * - lane, gain pipe
     - the tap queue (46 bits)
     - push or start of a refresh
   * - lane, controller
     - ``cfg_rdata``, ``memory_hold`` (32 bits each)
     - a register read's return, an address in a memory window or a held word that is not yet 0


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Crossing
     - Clocks
     - Scheme
   * - sample FIFO
     - sample to core
     - 8 words of 49 bits, Gray pointers through ``bbf_sync``, read whenever not empty into an output register.
       The port is registered at the sample edge that takes the word, and the word is written into the FIFO at the next sample edge.
   * - kick FIFO
     - core to sample
     - 8 words of 65 bits, Gray pointers through ``bbf_sync``, registered outputs
   * - register request
     - register to core
     - request level through ``bbf_sync``, with direction, address and data held in register-clock flops while it crosses
   * - register acknowledge
     - core to register
     - acknowledge level through ``bbf_sync``, with read data held in a core flop while it crosses
   * - resets
     - asynchronous to each clock
     - ``bbf_reset_sync``, asserted asynchronously and released after two edges, and for the flush, the capture reset and the sample write reset a ``bbf_sync``, which asserts and releases at the second edge of its clock (section "Resets")

Each crossing keeps a bound on its data path, from the launching flop to the first stage or the capturing register, with clock latency ignored, and no hold check.
The bounds are derived against the sign-off period of the faster speed grade, with the core period T_c = 6.65 ns, the sample period T_s = 8.006 ns and the register period 40 ns.

.. list-table:: Crossing bounds
   :header-rows: 1
   :widths: 34 12 54

   * - Path
     - Bound (ns)
     - Reason
   * - Gray write and read pointers of both FIFOs, request and acknowledge levels, into their first synchronizer stage
     - 4.0
     - Under the shorter of the two periods (6.65 ns), so that a synchronized pointer never mixes two successive values.
   * - Sample FIFO storage to its read register
     - 7.0
     - A word is read at least two core periods (13.3 ns) after its write, once its pointer has passed two core flops.
   * - Kick FIFO storage to its output register
     - 7.0
     - A word is read two sample periods (16.0 ns) after its pointer moved.
   * - Register port's held access to the core bus registers, and core read data to the register clock
     - 7.0
     - Read two core periods after the request has passed its synchronizer, or by the 40 ns register clock after the acknowledge has.
   * - Reset ports to the reset synchronizers
     - 6.4
     - One core period less the setup uncertainty (6.65 - 0.22 = 6.43 ns, rounded down). The release reaches the synchronizers asynchronously, so they can still release a cycle apart, and the bound only keeps that spread to one core cycle at most. A release of the core and flush synchronizers one cycle apart is simulated in both orders by the reset-spread check (section "Reset release spread"). It was 7.0 ns at 137.5 MHz.

FIFO and tap-queue depths
~~~~~~~~~~~~~~~~~~~~~~~~~

The tap queue of each lane, the sample FIFO and the kick FIFO drop a word that arrives while they are full, and nothing flags the loss.
None of them may fill, and we derive the condition on the sample clock f_s against the core clock f_c under which none can.
T_s and T_c are the two periods.

The tap queue sets the limit.
A lane sees at most one sample per core cycle, and a slot boundary comes every S = 9 core cycles and starts the tap at the head of the queue.
Within a turn the taps are S samples apart.
Because 104 = 11 x 9 + 5, the wrap into each of the phases 0 to 5 brings two taps within 6 samples of each other, and the six turns with the phases 8 and 0 to 4 end in such a wrap one after the other.
A tap is lost where a run of taps outnumbers the slot boundaries between its first and its last tap by more than two.
The tightest run starts at lane bunch 98 in phase 8 and ends at lane bunch 5 in phase 5.
It holds 62 taps over 531 samples, and 60 of them must have started by its last tap, so the 531 samples must last 60 strides (540 core cycles).
We allow one core cycle more, because the crossing may deliver the first sample of the run a cycle late, and the queue cannot fill while::

   531 / f_s >= 541 / f_c,  that is  f_s <= 0.9815 f_c

Below this limit at most two taps are queued.
The two taps of a wrap are 104 mod S + 1 = 6 samples apart, and with a word on every sample clock these six samples take at least floor(6 T_s / T_c) core cycles (7 at 6.65 ns, 6 at 7.272 ns).
The first tap waits up to S cycles for a slot boundary and the second starts S cycles after it, so a tap waits at most 2S - floor(6 T_s / T_c) core cycles.
That is 11 core cycles at the specified clocks and 12 at a core clock of 137.5 MHz.
Its gain write then lands at most 41 core cycles after the tapped sample reaches the lane, and after a flush the next read of that bunch comes 49 cycles after the sample at the earliest.
The wait of 2S, and with it the 48 cycles of the schedule's bound, is reached only near the limit.

The ``flush_refresh`` run must keep giving the longest wait where it matters.
At its third flush the tap of lane bunch 0 is the last tap before the flush, and it waits 11 core cycles behind lane bunch 98 in all four lanes.
The drop checks take the limit from the core period, report the last tap before each flush with its wait and the tap queued ahead of it, and fail when that wait is missing in any lane or when any tap of any run waits longer.
The lead of the case, the words ahead of its first marker, sets the phase of the tap of lane bunch 98 against the slot boundary, so it belongs to one core period.
It is 41 words at 6.65 ns, where a lead of 40 words leaves the tap of lane bunch 0 a wait of 3 cycles with nothing ahead of it, a lead of 42 words a wait of 10 cycles, and the check fails on both.
At 7.272 ns it is 39 words, and the tap of lane bunch 0 waits 12 cycles.

The sample FIFO is written at most once per sample cycle and read in every core cycle in which it holds a word, so it needs f_s < f_c.
A word written at a sample edge is read at the third core edge after it (two synchronizer flops, then the read register), and the write side sees that read at the third sample edge after the read.
That edge comes less than 3 T_c + 3 T_s (5.5 sample periods) after the write, by the fifth write after it at the latest, so a write finds at most 4 earlier words in use.

The kick FIFO is written once for each dealt word, in the core cycles in which the sample FIFO delivered the words, and read at every sample edge that finds a word.
A word written at a core edge is read at the third sample edge after it, and the write side sees that read at the third core edge after the read.
That edge comes at most 6 core cycles after the write (3 T_s + 3 T_c is 6.6 T_c), so only writes in the next 5 core cycles find the word in use.
The sample FIFO delivers a word up to one core cycle late, so those writes carry words whose sample edges lie less than 6 T_c (4.984 T_s) after its own, and a write finds at most 4 earlier words in use.
At a core clock of 137.5 MHz, 6 T_c is 5.45 T_s and the count is 5.

A first synchronizer flop resolves late only where the pointer changed just before its edge, so a crossing still takes the periods counted above, give or take the flop's resolution window, and the counts hold in silicon.
Both FIFO counts stay below the depth of 8 for any f_s < f_c.

.. list-table:: Depths at the specified clocks (f_c = 150.4 MHz, f_s = 124.9 MHz)
   :header-rows: 1
   :widths: 16 10 34 40

   * - Unit
     - Depth
     - Cannot fill while
     - At the specified clocks
   * - tap queue
     - 2
     - f_s <= 0.9815 f_c (147.6 MHz)
     - at most 2 taps queued, wait at most 11 core cycles
   * - sample FIFO
     - 8
     - f_s < f_c
     - at most 4 words in use at a write
   * - kick FIFO
     - 8
     - f_s < f_c
     - at most 4 words in use at a write

At the specified clocks f_s / f_c is 0.831.
The sample clock can therefore rise by 18.2% to 147.6 MHz, or the core clock fall by 15.4% to 127.25 MHz, before a tap can be lost.

A checker bound to each of these units flags every write into a full tap queue or FIFO.
Because the sign-off bench may only drive and watch the ports, the checkers run in a simulation of their own (``make drop-checks``), which repeats every testbench run on the RTL with them bound.
At the end of a run each checker prints the largest counts it has seen, and a run without all six summaries fails.
The drop checks, the latency check, the four-state run and the stream identity run at core periods of 6.65 ns and 7.272 ns, each on the model's cases made at that period, and so does the reset-spread check, which makes its own stream.


Resets
------

The reset pins ``core_rst_n``, ``sample_rst_n`` and ``reg_rst_n`` are active low and asynchronous to every clock.
Seven synchronizers in ``bbf_top`` derive the internal resets.
Four are ``bbf_reset_sync``, which asserts at once and releases after two edges of its clock.
The flush and the capture reset are ``bbf_sync`` chains in the core clock, and the sample write reset one in the sample clock; each asserts and releases at the second edge of its clock after its input changes, or the third where the first stage resolves late in silicon.
Every flop that these three clear therefore changes at an edge of its clock.
The counters, the quiet count and the lanes, which a flush keeps, never see part of a flush, the sample FIFO's write pointer, which a sample reset keeps, never takes part of a write, and at a core reset no pin of a capture SRAM changes between core edges, so both buffers keep their contents.
``test_mode`` takes the reset pins past all seven.
The lanes' ``rst_n`` is the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 12 38

   * - Internal reset
     - Clock
     - Input
     - Asserts
     - Clears
   * - core reset
     - core
     - ``core_rst_n``
     - at once
     - core logic and the lanes, the sample FIFO's read side
   * - sample reset
     - sample
     - ``sample_rst_n`` and ``core_rst_n``
     - at once
     - kick FIFO read side
   * - sample write reset
     - sample
     - ``sample_rst_n``, cleared at once by ``core_rst_n``
     - at a sample edge
     - sample FIFO input register, which stops the writes
   * - sample-side core reset
     - sample
     - ``core_rst_n``
     - at once
     - sample FIFO write pointer and its read-pointer synchronizer
   * - flush
     - core
     - ``sample_rst_n``, cleared at once by ``core_rst_n``
     - at a core edge
     - kick FIFO write side, the distributor's alignment and the valid bits of its alignment, transport and side-band registers, the merge's output valid flags and open-loop phase, and the sample FIFO's output valid. It also holds the sample FIFO's read pointer at the synchronized write pointer
   * - capture reset
     - core
     - ``core_rst_n``
     - at a core edge
     - ``bbf_capture``, and in ``bbf_regs`` ``CAPTURE_CTRL``, the restart and grow-start pulses and the capture read request
   * - handshake reset
     - register
     - ``reg_rst_n`` and ``core_rst_n``
     - at once
     - register-side handshake of ``bbf_reg_port``

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - All core logic and the lanes, whose memories are swept after release.
       The top and lane registers take their reset values, the distributor goes to IDLE and both FIFOs are flushed on both sides.
       ``CAPTURE_CTRL`` and the capture (index, active buffer, completed count and input register) clear at the capture reset.
       The register-side handshake, including its acknowledge synchronizer, is cleared asynchronously. An acknowledge in flight then cannot complete an access while the core is in reset.
     - The latched register access and the read data on ``reg_rdata``, except that a reset within the setup or hold time of the ``reg_clk`` edge that loads ``reg_rdata`` can leave any value there (Antares-BBF interface, section "Register port").
       The capture buffer contents, the entry being written included.
   * - ``sample_rst_n``
     - The sample-domain logic. The sample FIFO stops its writes from the second sample edge after ``sample_rst_n`` falls and keeps its write pointer, and the kick FIFO's read side is cleared at once.
       The core sees a flush from the second core edge after ``sample_rst_n`` falls. It clears the kick FIFO's write side and the sample FIFO's output valid, takes the sample FIFO's read pointer up to the write pointer, which empties that FIFO, returns the distributor to IDLE and clears the merge's valid flags and open-loop phase.
       No word reaches the distributor while the flush is asserted: the word in the sample FIFO's read register at the flush's first edge is lost inside the flushed FIFO.
       No kick of a word dealt before the flush is sent.
       A dealt word that has not reached the lane input register when the flush asserts updates no lane. A word already in a lane updates its state and taps, and its kick is discarded.
     - All registers and counters, the quiet count, lane memories, the tap phases, the capture state, a grow-damp start that has not reached the capture (section "Open-loop phase") and the register port.
   * - ``reg_rst_n``
     - The register-clock handshake (request level, acknowledge and its synchronizer).
     - The latched direction, address and write data, ``reg_rdata`` (as at a core reset) and all core logic.
       An access the core has already started completes with the values issued.

No port accepts a transfer while the logic behind it is in reset.
While the core is in reset, and from the second sample edge after ``sample_rst_n`` falls until it is released, the sample port writes nothing into the FIFO; a word that it writes before then is discarded by the flush. While the sample domain or the core is in reset ``kick_valid`` stays low.
While the core is in reset the register port acknowledges nothing, and while the handshake is in reset ``reg_ack`` stays low.
After the core reset the state machine runs during the sweep but deals nothing, so dealing starts at the first marker after all lanes are ready that the table deals (the first marker of a regular beam).
After a flush, dealing resumes at the first marker that arrives at least 48 core cycles after the last word dealt, or at the expected marker one turn later.
Words dropped meanwhile are counted, and words lost inside the flushed FIFO are not.

Minimum lengths
~~~~~~~~~~~~~~~

A ``bbf_reset_sync`` clears the flops it reaches at once, and the flush and the capture reset clear theirs at a core edge.
The length matters on the synchronous side.
We require each reset to be held across at least two rising edges of each clock it reaches, so that both stages of each ``bbf_reset_sync``, and of the flush and capture-reset chains, are clocked while held, and each ``bbf_sync`` chain that samples a signal the reset has cleared flushes the old value before the other side starts again.
An example is the core's request synchronizer, which a register reset does not clear and which must see the request level fall.
A pulse that is asynchronous to a clock of period P is sure to hold two edges clear of the recovery and removal windows at its ends only if it lasts 2P plus those windows.
We take 4P of the slowest clock reached, which also covers the delay of the reset tree.

.. list-table::
   :header-rows: 1
   :widths: 18 40 18 24

   * - Reset
     - Clocks reached
     - Slowest period
     - Minimum length
   * - ``core_rst_n``
     - core, sample, register (through the handshake reset)
     - 40 ns
     - 4 x 40 = 160 ns
   * - ``sample_rst_n``
     - sample, core (through the flush)
     - 8.006 ns
     - 6 x 8.006 = 48.0 ns
   * - ``reg_rst_n``
     - register
     - 40 ns
     - 4 x 40 = 160 ns

The flush must also outlast the crossing of the last word that the sample port takes after ``sample_rst_n`` falls, and if the write stop's and the write pointer's synchronizers each resolve one edge late, that word is written at the third sample edge after the fall and reaches the read side two core edges later, so ``sample_rst_n`` needs 3 T_s + 2 T_c (38.6 ns at 8.006 and 7.272 ns) plus the delay of the reset tree, which 6 x 8.006 = 48.0 ns covers.
The 48 ns of ``sample_rst_n`` span at least six core edges, and the flush is low across as many.
The lanes' clear sweep, counted from the release of the core reset, and the 48-cycle gap after a flush, counted from the last word dealt, do not add to these lengths.


Floorplan
---------

The die is a strip of 5796 by 1164 um between the ADC receiver on the north and the DAC driver on the south.
From west to east it holds a west region, then the four lanes in a row with 40 um channels.
A north band lies above the lanes and a south band of the same height below them.
The bands are at least 150 um, which the north band needs for the register bus and the fill-mask words, and the outline makes them as tall as the 5:1 aspect asks (208 um).

* West region, 416.64 um wide: register port and registers, the two capture SRAMs, the reset synchronizers, the core clock root and the scan ports.
  Its width is the capture SRAM's.
  One capture SRAM sits against the north edge with its pins facing south (R0), the other against the south edge with its pins facing north (MX), and the capture logic lies between them.
* North band: sample FIFO and distributor at the middle, under the sample pins, and the register bus running east to the lanes' north edges.
* South band: kick merge with its fill mask and the kick FIFO at the middle, above the kick pins.
  The sample clock reaches it down the middle channel, between lanes 1 and 2.

Pins by edge:

* North: sample bus, ``sample_clk`` and ``sample_rst_n``.
* South: kick bus.
* West: core clock and reset, register port, scan and test ports.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 50 25 25

   * - Row
     - Width (um)
     - Height (um)
   * - West region
     - 416.64
     -
   * - Four lanes, each with the channel west of it
     - 4 x (1303.20 + 39.84)
     - 740.88
   * - North and south bands
     -
     - 2 x 207.90
   * - Core margins
     - 2 x 3.84
     - 2 x 3.78
   * - Die
     - 5796.48
     - 1164.24

The aspect ratio is 4.98, inside the 4.5 to 5.5 that the 5:1 target within 10% allows.
The channels are rounded down to the site grid, so none is wider than 40 um.

Lane
~~~~

The lane is 1303.20 by 740.88 um.
The SRAMs block Metal1 to Metal4 and carry their pins on one long edge, and each is turned to face the logic that uses it.
Each SRAM face that borders logic gets a 15 um halo.
The two-port SRAMs stand as walls on the west and east edges, and the one-port SRAMs lie along the south and north edges at opposite ends, so the logic between the walls is one region.
In the placed lane the state path gathers in the west half, by the state and kick-parameter SRAMs, and the gain pipeline in the east half, by the gain and covariance SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - SRAM
     - Size (um)
     - Orientation
     - Place and pin side
   * - state (2P 256x32)
     - 702.83 x 136.97
     - R90
     - west wall, against the south edge, pins facing east
   * - kick parameters (1P 256x48)
     - 596.48 x 118.78
     - MX
     - along the south edge east of the west wall, pins facing north
   * - gain (2P 256x32)
     - 702.83 x 136.97
     - R270
     - east wall, against the north edge, pins facing west
   * - covariance (1P 256x48)
     - 596.48 x 118.78
     - R0
     - along the north edge west of the east wall, pins facing south

The height is set by the walls: 702.83 um of SRAM, a 15 um halo and four rows (15.12 um) at one end of each wall.
Rows under 14 um beside a macro get no tap cells, and the grid's straps over a wall join the rest of the grid only through the rails of those rows.
The width follows from the cell area at the starting utilization of 52%:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - standard cells after synthesis, flops counted as their scan twins
     - 295,413
   * - SRAMs
     - 334,233
   * - halos
     - 47,552
   * - core, 1295.52 x 733.32 um
     - 950,023

That leaves 991.6 um of logic width between the walls.
The lane's sample, register and scan pins and its clock pin sit on its north edge between the west wall and the covariance SRAM, and its kick pins on its south edge between the kick-parameter SRAM and the east wall.

An earlier outline followed the first cut, with the gain SRAM between two logic regions and a channel of about 120 um below it to join them.
At two refresh multipliers the lane holds less logic than that cut assumed, the SRAM columns set its size, and the channel that global routing needed left 38% utilization (run 005).
The walls remove the channel. At 52% global routing ends with 3 tracks of overflow on 3 edges, and detailed routing leaves no violation (run 006).


Power grid
----------

Lane:

* Metal1 rails along the rows, Metal5 straps, and TopMetal1 straps that are the lane's supply pins.
  Signals stay on Metal1 to Metal4.
* The SRAM supply pins are Metal4 bars, upright on the unrotated kick parameter SRAM and east-west on the turned ones.
  Metal5 straps cross the upright bars.
  The east-west bars run parallel to Metal5.
  The turned SRAMs are therefore reached by Metal5 straps laid along their bars or by TopMetal1 crossings with via stacks, as row 5 of the design review says.
  The drop at these SRAMs is checked in the lane's IR analysis.

Top:

* TopMetal2 straps across the die and TopMetal1 straps in the top's own areas, joined to the lanes' TopMetal1 pins.
  Signals use Metal1 to Metal5.
* The supply nets are VDD and VSS.
  Each SRAM's VDD and VDDARRAY join VDD.


Clock tree
----------

The core clock enters at the west edge.
A buffered trunk runs to the middle of the strip, and a balanced H-tree in the north band feeds the four lane clock pins.
The tree is balanced at the flops, not at the lane pins.
Each lane pin is a sink that carries the lane's internal insertion delay, and the top's own core registers are clocked at the same total.
The sample clock has a small tree from its north pin to the north band and down the middle channel to the south band, and the register clock one in the west region.

.. list-table:: Core clock budget at the slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Budget (ns)
     - Limit (ns)
     - Margin (ns)
   * - Clock pin to a lane clock pin, at most
     - 3.0
     -
     -
   * - Lane clock pin to a lane flop, at most
     - 1.7
     -
     -
   * - Insertion delay of any core flop, top and lane, at most
     - 4.7
     - 5.1
     - 0.4
   * - Skew inside a lane, at most
     - 0.3
     -
     -
   * - Skew over all core flops, at most
     - 0.6
     - 0.7
     - 0.1

Balancing at the lane pins instead would leave a top flop and the lane flop it feeds 2.0 ns apart (row 1 of the design review).
The budgets are upper bounds. A shorter tree only adds margin, because the port budgets count from the mean clock arrival at the registers.

The register port's inputs hold against a flop clocked at the ``reg_clk`` pin itself as well, because the housekeeping logic at the far side of the chip need not balance its tree against the block's.
The sign-off keeps the budget of the interface, a minimum delay of 0.1 ns after the mean arrival at the port registers, and the layout times the same 0.1 ns from the edge at the pin.
The 150 MHz top clocks the ``held_*`` registers 0.93 ns after the pin at the slow corner in the layout's extraction, through a root and a leaf buffer ahead of their clock gate that release 1.3's tree did not have (0.67 ns there).
A flop at the pin then missed hold at ``reg_wdata[0]`` by 0.082 ns through the top's slow view (run 022).
With the layout's bound the 50 inputs take 66 more cells, mostly delay cells, and the same case passes by 0.730 ns (run 023).

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Every lane SRAM is read in the same cycle in which its data is used.
At the slow corner the 256x32 two-port SRAM takes 5.57 ns from its clock to ``A_DOUT``, and the path continues through the memory-select mux into ``memory_hold`` or through the state path's input mux into ``x1_3`` and ``x2_3``.
Timed at 6.667 ns, release 1.3's lane missed by up to 0.178 ns on 38 such endpoints, all of them SRAM reads, with the SRAM clock pins at 0.65 to 0.75 ns and the capturing flops at 0.84 to 0.92 ns.
The other side of each SRAM had time to spare: its address, data and write enable met setup with 1.43 to 2.01 ns at 6.667 ns and hold with 0.19 ns or more at the slow corner.

The clock tree therefore feeds each lane SRAM from two stages above its leaf buffer, through a buffer of its own placed at the SRAM's clock pins (``flow/common/sram_clock.tcl``, after the tree is built and before timing repair).
A stage is skipped when its driver already has 8 loads, the library's fanout limit.
The SRAM clocks arrive 0.09 to 0.19 ns earlier than from their leaves.
The read side gains that time, and the address side loses it, which its spare of more than 1.4 ns covers. The setup figures into the SRAMs at 150 MHz are those of the new placement, so they do not differ from release 1.3's by the advance alone.
Hold into the SRAM improves, because the SRAM clock comes earlier, and hold at the read data's flops loses the same amount against an SRAM clock-to-output of 1.8 ns at the fast corner, where the worst read hold slack is 1.72 ns.

.. list-table:: Lane SRAMs at the slow corner, 6.667 ns (sign-off extraction)
   :header-rows: 1

   * - SRAM
     - Clock arrival, release 1.3 (ns)
     - Clock arrival, 150 MHz (ns)
     - Worst read slack, release 1.3 (ns)
     - Worst read slack, 150 MHz (ns)
     - Worst setup into the SRAM, 150 MHz (ns)
   * - state
     - 0.750
     - 0.562
     - -0.178
     - 0.263
     - 1.976
   * - gain
     - 0.740
     - 0.568
     - -0.129
     - 0.199
     - 1.925
   * - covariance
     - 0.650
     - 0.562
     - -0.150
     - 0.254
     - 1.726
   * - kick parameters
     - 0.742
     - 0.607
     - -0.065
     - 0.260
     - 2.423

The remaining gain on the read paths comes from timing repair at the shorter period.
The top's two capture SRAMs met 6.667 ns without an advance, so the top's tree is left as the builder makes it.


Budgets
-------

IR drop
~~~~~~~

The limit is 3% static drop per rail.
The lane grid hangs from the top grid through the lane's TopMetal1 pins, and a lane flop sees the top's drop to those pins plus the lane's drop from them.
We split the limit into 1.5% for the lane and 1.5% for the top.

Power
~~~~~

The power window is fixed by the sample stream (the workload run, from its first word to its last), so the SRAM accesses and the data switching are the same at either speed grade.
Only the core clock's tree and the clock pins of the core clock's flops draw in proportion to the core clock.
We took both from release 1.3's sign-off power report by instance at the typical corner (run 018's layouts, 7.272 ns activity).
A flop's clock-pin share is its internal power, up to the 5.83 uW that an always-clocked flop draws with its output still, and the sample and register clocks' flops and trees are left out.

.. list-table:: Power ceiling at 150 MHz, typical corner (mW)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Lane (each)
     - Top's own cells
     - Block
   * - Release 1.3, all parts
     - 40.08
     - 19.24
     - 179.57
   * - core clock tree
     - 2.67
     - 3.12
     - 13.80
   * - clock pins of core clock flops
     - 8.38
     - 6.17
     - 39.70
   * - scaled part at 6.65 ns, x 1.0935 (7.272 / 6.65)
     -
     -
     - 58.49 (was 53.49)
   * - release 1.3 at the sign-off period
     -
     -
     - 184.57
   * - closure allowance, 2% of the block
     -
     -
     - 3.69
   * - ceiling
     -
     -
     - 188.2

The ceiling is the top's power goal.
The block's power at 137.5 MHz, from 7.272 ns activity on the same layouts, stays at or below release 1.3's goal of 186.0 mW.

Latency
~~~~~~~

The 18 pipeline cycles leave a margin of 2 core cycles (14.5 ns) below the limit of 20.
The two FIFO crossings lie outside that count.
A stage added in the bands, for example on the register bus, does not touch it, because the register bus is not part of the sample path.

The latency is measured on every word of every bench run (``make latency``).
The sign-off bench may not reach inside the design, so the runs are repeated on the RTL with checkers bound to the read side of the sample FIFO, to the distributor and to the write side of the kick FIFO.
A word is timed from the edge that loads it into the read register to the edge that writes it into the kick FIFO.
Both edges are counted, as the pipeline table numbers its stages, so 18 cycles are 17 core periods.
A kick word is paired with the oldest word that was dealt and not yet written, which holds because the path neither stalls nor reorders and a flush drops every word in flight.
A word lost or added on the way would shift every later pair by at least one core cycle, because reads are at least one core cycle apart, and its position in the turn, counted from the marker at the read and at the write, would then disagree from the next marker on.
The check fails on any word over 20 cycles, on any two words of different latency, on a pairing fault, and when the workload run measures no word.

Lane boundary
~~~~~~~~~~~~~

Signals that cross the lane boundary are registered on both sides, and a boundary path has one launching flop in one level and one capturing flop in the other.
The longest top wires are the transport from the middle of the north band to an outer lane (up to 2.9 mm) and the register bus from the west region to lane 3 (about 5 mm).

.. list-table:: Core period split of a boundary path, slow corner
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - 150 MHz, sign-off period (ns)
     - 137.5 MHz (ns)
     - Share
   * - Period T
     - 6.65
     - 7.272
     -
   * - Top share of transport, kick return, ready and reset: top register to the lane pin (input), or lane pin to the top register (output), with setup
     - 3.325
     - 3.636
     - T/2
   * - Lane share of the same pins: lane pin to the input register (input), or output register to the lane pin (output)
     - 3.325
     - 3.636
     - T/2
   * - Top share of the register bus (``cfg_*``)
     - 3.99
     - 4.363
     - 0.6 T
   * - Lane share of the register bus
     - 2.66
     - 2.909
     - 0.4 T

The lane's input and output delays are the top's share, counted from the mean clock arrival, so each level keeps its own share and the setup uncertainty of 0.22 ns comes out of the capturing side.
Inside the lane a boundary path holds only a flop, wire and buffers, and it uses far less than its half.

The register bus is the longest of the top's paths, about 5 mm from the west region to lane 3.
At 150 MHz its top side needs 3.45 ns at the slow corner (release 1.3's layout timed at 6.667 ns, 0.12 ns over a half of 3.333 ns), while the lane side, an input buffer and the ``addr_q``, ``wdata_q`` and ``req_q`` flops or the ``cfg_rdata`` flop and an output buffer, uses 1.1 to 1.3 ns.
The bus therefore gives the top 0.6 T and the lane 0.4 T, which leaves each side at least 0.5 ns.
No register stage goes on the bus, because the interface specifies the request and acknowledge edges cycle for cycle.
The split stands in the lane's constraints, in its sign-off configuration, in the budget views and in the boundary check.

The lane's timing views give its real pin delays, with which the top's repair would lean on the short lane side.
The top's layout is therefore timed against budget views of the lane, made from the lane's own views by ``scripts/lane_budget_view.py``.
In them every functional lane pin has one more arc that takes the lane's whole share.
An input gets a setup arc of T - 0.22 - S - L, where S is the top's share, so that with the uncertainty the top must deliver the data within S of the mean clock arrival at the lane's flops.
An output gets a clock-to-output arc of (T - S + L) / 1.05, which with the late derate puts its arrival T - S after that mean.
L is the mean late insertion delay of the lane's flops from its clock pin, measured on the routed lane at each corner in a session of that corner alone (0.78 ns at the slow corner).
The real arcs stay beside the budget arcs, so hold, which takes the earliest arc, is repaired against the real lane.
The scan pins and ``test_mode`` get no budget arc, because scan data moves only at 25 MHz.
Reports and the top's hand-off views read the lane's own views.

Boundary check
~~~~~~~~~~~~~~

The lane's sign-off holds every lane path to the lane's half, and the boundary check (``make boundary``) holds the top to its own.
It reads the signed-off top and lane netlists, the top's extracted parasitics with the lane's read into each of the four instances, and the top's functional constraints, at the slow and the fast corner.
Every lane pin except the clock and the scan pins belongs to one of six groups, and each group is checked for each lane.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane pins
     - Direction
     - Timed by
   * - register bus out
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - into the lane
     - setup
   * - register bus back
     - ``cfg_ack``, ``cfg_rdata``
     - out of the lane
     - setup
   * - transport
     - ``smp_valid``, ``smp_bunch``, ``smp_data``
     - into the lane
     - setup
   * - kick return
     - ``kick_valid``, ``kick_bunch``, ``kick_data``, ``kick_innov``
     - out of the lane
     - setup
   * - ready
     - ``ready``
     - out of the lane
     - setup
   * - core reset
     - ``rst_n``
     - into the lane
     - recovery at the lane flops, setup at the configuration clock gate

The net that crosses the pin is charged to the top in both directions.
For a path into a lane, the top's share is its budget (T/2, or 0.6 T on the register bus) minus the arrival at the first load inside the lane, counted from the mean core clock arrival over all core flops.
For a path out of a lane, the lane's share is its budget (T/2, or 0.4 T on the register bus) minus the arrival at the driver inside the lane, counted the same way, and the top's share is the flat slack minus the lane's share.
The two shares add up to the flat slack.
The worst path by slack through a pin need not be the worst by share, so the check searches every load of each crossing net alone, for each edge and in every path group, and confirms each path against the timer's own arrival and slack at that load.
It fails when the top's share of any group is negative, when a group has no timed path, when a lane pin belongs to no group, when a driver is partly annotated, and when an input is missing or a run stops without its verdict.

Parasitics and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's estimates and its final extraction take the resistances that the sign-off's extraction uses.
Each via layer has the technology LEF's resistance per cut (20 ohm for Via1 to Via4, 4.0 and 2.2 ohm for the top vias), and each metal the extraction rules' value per length.
The platform's wire settings give the vias a tenth of that, and vias carry about nine tenths of a routed wire's resistance at both levels.
Before release 1.3 the layout therefore read the clock wires at about half the sign-off's resistance, and the top's clock pins up to 0.25 ns early.
Wire estimates before routing use the resistance per length that the sign-off's extraction gives each level: 3.6 ohm/um on the lane, and 2.8 (clock) and 1.8 (signal) ohm/um on the top.
``make correlation`` compares both extractions at both corners and in both modes.

Capacitance is extracted from the same rules by both, but the two extractors do not count the same metal as ground.
The layout's extractor counts the cells' own Metal1, their obstructions and the fingers of their supply pins, as grounded metal under Metal2.
The sign-off's extractor sees only the routed wires and the supply grid, and gives the same figures with or without the cells' obstructions.
Nearly all of the difference therefore lies on Metal2, and most of it on the clock nets into register clock pins (the leaf nets), which run on Metal2 among the flops.
Fitted to each net's routed length on each layer, the lane's clock nets take 136 aF/um of Metal2 in the layout's extraction and 111 in the sign-off's, and both agree within 2.5% on Metal3 and Metal4.
With the obstructions and supply-pin shapes left out of a copy of the cell library, the layout's extractor comes within 1.1% of the sign-off's on the lane's leaf nets, within 4.3% on the top's, and within 0.8% on all other nets.
The threshold below which couplings are grounded changes no net's total, and both sides time couplings as ground.
Both scale the same nominal extraction by 1.12 at the slow corner and 0.88 at the fast one.
The clock's non-default rule, which doubles the spacing, covers only the trunk nets, and these read about 2% high.

We calibrate the layout's extraction against the sign-off's with one factor for the leaf nets and one for all other nets of each level (``EXTRACTION_CAPACITANCE``).
Each factor is the sign-off's capacitance over the layout's, summed over the same nets of release 1.3's routed layout at the nominal corner.
Every timing session that reads the layout's extraction applies them with the corner's scale.

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf nets (fF)
     - Factor
     - Other nets (fF)
     - Factor
   * - lane
     - 3517 / 3870
     - 0.909
     - 149027 / 154750
     - 0.963
   * - top
     - 6630 / 7202
     - 0.921
     - 291260 / 296232
     - 0.983

The factors hold for layouts like these, with the leaf nets on Metal2 over dense rows.
A new floorplan or cell mix must be measured again, which ``make correlation`` shows.

The hold margin of the repair is 0.1 ns at both levels.
It covers the fall of fast-corner hold slack from the repair after the clock tree to the final extraction (up to 72 ps on the lane), the largest difference of a clock arrival between the calibrated final extraction and the sign-off's at the fast corner (4 ps on the lane, 6 ps on the top), and 20 ps in reserve.
The top carried 0.3 ns before, to cover the capture SRAMs' clock pins, which the layout read up to 0.09 ns early against the sign-off.

Transition limits
~~~~~~~~~~~~~~~~~

The constraints of both levels, in every mode, bound data transitions at 1.0 ns and clock transitions at 0.5 ns.
The cell library's tables reach 2.5 ns, but no crosstalk analysis is run, and a slow edge on a long wire is the one a coupled neighbour moves most.
At 1.0 ns, under a seventh of the core period, a data edge spends little time near the switching threshold, and its delay stays inside the range in which the cells were characterized densely.
The clock bound keeps the flops' clock-to-output and setup near their fast-edge values, and leaves room above the 0.25 ns that the top's trunk reaches at the slow corner.
The SRAM pins keep their own limit of 0.595 ns at the slow corner.

Decoupling
~~~~~~~~~~

Decap cells fill the free sites of the lane's rows and part of the top's bands.
They are placed before detailed routing, so that the router sees their Metal1.
Placed with the fill after routing, they broke the kit's rule M1.b against routed wires.
The capacitance of each cell comes from its transistor netlist at the typical corner (``scripts/decap_capacitance.py``): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``.

We size the decap against the charge that one core cycle draws, P T / V at the stream power.
The lane's rows take all they can hold, which is less than that rule asks.
The top's bands have far more room than the top needs, and the top takes ten times the capacitance that its logic switches in a core cycle, P / (V^2 f), or 1.25 nF.
The figures of each level are in the integration notes.


Spare cells
-----------

Each level keeps spare gates in its base layers for changes in the metal layers after tape-out.
They stand in clusters, placed after the scan chains are stitched and before the repair at placement, so that no chain reaches them and the synthesized cell counts do not include them.
A cluster holds one tie-low cell, an inverter (``sg13g2_inv_2``), a NAND gate (``sg13g2_nand2_2``), a NOR gate (``sg13g2_nor2_2``), two multiplexers (``sg13g2_mux2_2``), two buffers (``sg13g2_buf_4``) and a flop (``sg13g2_dfrbpq_1``).
The change of release 1.2 needed four multiplexers and two buffers for one register bit, so a cluster carries two of each.
The tie cell drives every input of its cluster, the flop's clock and reset included, so a spare flop is held in reset and never switches.
The outputs are left open.
A level gets one cluster for every 800 logic cells, and the top at least 36, so that the clusters stay within about 300 um of every top flop over the 5.8 mm of its bands.

The clusters stand amid the logic that a later change is likely to touch.
At the top that is the register file, the register port, the capture, the merge and the distributor, whose placed cells are found by name.
Their positions are grouped by k-means into as many groups as there are clusters, and each cluster is placed on the row nearest its group's centre, where the detailed placement makes room for it.
In the lane every logic cell counts.
In release 1.2 the top's clusters stood on a grid over the bands, which left them only at the band edges, and the change reached 130 to 650 um (review row 27).

The combinational spares and the tie cells are marked dont_touch, so that repair leaves them.
The flops are not, because the tree builder stops on a dont_touch flop.
A later change connects a spare by new wires on the metal layers and can leave the base layers as they are.
A new flop must take its clock from a free leaf of the tree, not from one behind a clock gate.


Release 1.2: single capture in the metal layers
-----------------------------------------------

Release 1.2 is release 1.1 with one change, made after tape-out in the metal layers of ``bbf_top`` alone.
It adds ``CAPTURE_CTRL[1]``, single capture, and reads ``ID`` as 0x0BBF0002 (the interface specification, sections on the top registers and the capture).
The lane, the base layers of the top, its ports and pins, its outline and its wiring on Metal5, TopMetal1 and TopMetal2 are those of release 1.1.
The RTL of release 1.1 stays as it is, and the change stands beside it as a patch.
The patched RTL is synthesized as usual, and that netlist is the reference against which the changed layout is proved equal.

The change script of that release works on the routed top of release 1.1.
It finds the few nets of release 1.1 that the new logic needs by their drivers.
Each of them was matched to its function by simulating the routed netlist, and the equivalence check covers every use.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Function
     - Logic
     - Spare cells
   * - ``CAPTURE_CTRL[1]`` register
     - a flop on the core clock and the register reset, loaded by the ``CAPTURE_CTRL`` write through a multiplexer
     - flop of cluster 23, multiplexer of cluster 22, buffer of cluster 21 for the write data
   * - stop after entry 255
     - the hold input of the enable flop's next-state gate becomes NAND(enable, NAND(single, completing)), so a register write still takes precedence
     - NAND gates of clusters 22 and 23
   * - ``ID`` bit 0 and read-back of bit 1
     - the ID term of read-data bit 0 is tied low, and read-data bit 1 takes a term of NOR(offset 0x00, offset 0x06 AND single)
     - multiplexers of clusters 23 and 24, NOR gate and buffer of cluster 23, tie cell of cluster 23
   * - scan
     - the new flop joins chain 8 just ahead of the ``CAPTURE_CTRL[0]`` flop through a multiplexer on ``scan_en``
     - multiplexer of cluster 25

No cell is added, moved or resized.
Ten spare cells are used, in the five clusters of the north band nearest to the register and capture logic.
The gates driven by small cells take the nearest spares first, and a spare buffer drives each long new wire that a small cell or the register bus would otherwise carry, so that the register bus to the lanes keeps its timing.
The new flop is clocked from the nearest clock leaf that has room under the library's fanout limit of 8.
Only the 27 nets whose pins changed are routed.
The 19 that lost a pin or are new are routed anew, and the 8 that only gained a pin keep their wires and get a branch.
The new wires are held below Metal5, and antenna violations are cured by changes of layer rather than by diodes.
The changed top is signed off on its own configuration with the limits of the top, a frozen table that holds the base layers, ports, pins, pin order, outline, Metal5 and the top metals against release 1.1, and goals of no cell added, moved or resized.
A per-layer XOR of the two GDS files lists the masks that change.


Release 1.5: open-loop turns on the routed top
----------------------------------------------

Release 1.5 adds a grow-damp measurement to release 1.4: the feedback is switched off for a known number of dealt turns, and one bunch is recorded while it grows and then while the feedback damps it.
The register-level behaviour is in the Antares-BBF interface specification, sections "Top registers", "Capture" and "Requests that meet".
The chip is not yet taped out, but release 1.4's top is closed at 150 MHz, so the change is made on its routed database: no logic cell of release 1.4 moves or goes, and the lane is not touched.
Release 1.4's RTL, model, bench and scripts stay as they are, so that make rebuilds its routed top, and release 1.5 stands beside them as patches (``eco/grow_damp``) that make applies to a copy.

Open-loop phase
~~~~~~~~~~~~~~~

The logic sits where the signals it reads and drives already are: the phase in ``bbf_kick_merge``, the registers in ``bbf_regs`` and the wait in ``bbf_capture``.

* ``bbf_regs`` holds ``CAPTURE_CTRL[2]`` and sends two registered pulses: ``grow_start``, a capture start (``CAPTURE_CTRL[0]`` written 1 while it is 0) with bit 2 = 1 in the same write, in the same cycle as the capture's restart pulse, and ``grow_we``, a write of ``GROW_TURNS``. It reads ``GROW_TURNS`` at 0x0008, ``STATUS[3]`` and ``CAPTURE_CTRL[2]``, and ``ID`` reads 0x0BBF0003.
* ``bbf_kick_merge`` holds ``GROW_TURNS`` (N), loaded from the register bus by ``grow_we`` as the fill-mask words are, and the phase: ``armed``, set by ``grow_start`` or ``start_lost``, and ``remaining``, the open-loop turns left with the current one.
  The phase follows the words as they enter the mask stage, by the distributor's side-band one cycle ahead (``next_valid`` and ``next_turn``, the last stage but one of its delay line), so that a marker is that of a dealt word.
  At the first marker after the start, ``remaining`` takes N and ``armed`` clears; each later marker counts ``remaining`` down.
  The decision for each entering word, open or closed loop, is registered in ``open_loop`` beside the word's mask bits, and the keep bit of each lane passes a gate that ``open_loop`` closes, so every kick of the word is sent as 0 and the captured kick is the one sent.
  ``STATUS[3]`` is ``armed``, ``start_lost`` or ``remaining`` not 0: 1 from the start until the phase ends, the wait for the marker included, and with N = 0 it falls at the marker.
* The start flag (``start_stage``, then ``capture_start`` in the merge's output register) travels with the capture data of the marker word. ``bbf_capture`` sets ``waiting`` at a start with bit 2, clears it at the flag or while ``CAPTURE_CTRL[0]`` reads 0, and takes no word into its input register until the flag, and it drops the word already on its way in the start cycle, so entry 0 is the chosen bunch's first open-loop turn and entries N to 255 the damping.
  The merge reads ``waiting`` back: ``start_lost`` is 1 while the capture waits with ``CAPTURE_CTRL[0]`` at 1 and no start flag is on its way (``armed``, ``start_stage`` and ``capture_start`` all 0), and it arms the start again.

The phase ends, and the fill mask applies from the next word that enters the mask stage, when ``CAPTURE_CTRL[0]`` reads 0 (cleared, or a single capture stopped), at a flush and at a core reset (the flush reset, which a core reset asserts too, clears ``armed``, ``remaining`` and ``open_loop``).
N is taken at the marker that starts the phase, so a write of ``GROW_TURNS`` during the phase is used by the next start, and one during the wait by this phase.
A start that has not yet reached the capture stays armed through a flush, because the flush clears ``armed`` and any start flag on its way, and ``start_lost`` then arms the start again.
The phase and the capture begin at the first marker dealt after the flush, so entry 0 is still an open-loop turn.
A flush after the capture has taken the start flag ends the phase, and the capture goes on recording.
A cleared enable during the wait ends it, and the capture takes no word until the next start. It also clears ``waiting``, so a later start with bit 2 at 0 arms no phase.
With ``CAPTURE_CTRL[2]`` = 0 no new register changes state, and every port and register behaves as in release 1.4 apart from ``ID`` and the core edges at which the flush and the capture reset act (section "Resets").

The gate acts after the mask stage's registers, so nothing is added behind the 104:1 bunch mux on the kick return from the lanes, the top's worst boundary group.
A first layout that gated on the marker of the word at the mask stage (``word_valid`` and ``word_turn``, and the lanes' valid bits) missed setup by 3.3 ns into the capture data: the write enable of that word arrives late, and the keep bit's path to the capture data is long.
With the decision registered a cycle ahead, the gate adds one cell on that path and the rest hangs on registers.
The marker of the phase omits the lanes' valid bits, which every dealt word meets.

The change adds 24 flops, one clock gate and about 100 logic cells; the figures of the layout are in the run record.

Change of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/bbf_top_eco2/eco.tcl`` makes the change on release 1.4's routed top, in one session with both corners of the flow's repair loaded.

* Every object of release 1.4 is found by the name of a register and the pins of its cell: the registers' outputs (the copy of each signal in its buffer tree nearest to the new logic), the next-state pins of the read-data register, the capture's input register and the restart pulse, the keep registers' outputs, and the reset and scan-enable nets of neighbouring registers.
  No gate or net is found by a name that synthesis or the layout gave it.
  The address decode of release 1.4 is therefore not reused; the new one reads the address, request and state registers.
* The read data is ORed into the next state of the read-data register in the IDLE state, where release 1.4 gives 0 for each of the new bits; each keep register's output drives the new gate, and the scan data pins that its tree reached go back to the register itself, so the chains keep their order.
* Each new cell starts at the mean of the cells it connects to.
  Each new flop is clocked from a leaf of the core clock's tree that has fewer sinks than the library's fanout limit of 8 and whose sinks are all flops, so that no clock gate behind it moves; the flop is placed beside that leaf's nearest sink, the flops of the fastest paths first.
  A first layout that took the nearest leaf with room added four sinks to the leaf of the register port's clock gate, whose gated clock then came 0.1 ns later and left 6 ps of hold at the port's registers, and a far leaf broke the clock transition limit (160 ps at typical against 150).
  The eight ``GROW_TURNS`` flops sit behind one new clock gate, enabled by ``grow_we`` with the scan enable of the fill-mask gates as its test enable, so that they take one leaf's sink rather than eight; the free sinks near the merge go to the phase's flops.
  Each group of new flops joins the scan chain just ahead of a release 1.4 register beside it (the capture's restart pulse, its valid bit and its input register).
* Every cell and net of release 1.4 is dont_touch during the repair, so repair sizes and buffers only new and changed nets.
* The fill and decap cells within 20 um of a new cell are taken out, the new cells are legalized with every release 1.4 cell locked, and each fill or decap cell that no new cell overlaps comes back under its own name and place; the gaps left get new fill cells.
* Only the nets whose pins changed lose their wires and are routed again, and the router cures antennas by metal bridges, without diodes.

The changed top is signed off on its own configuration (``signoff/bbf_top_eco2.toml``) with the top's locked limits, a frozen table against release 1.4's routed top (placement, clock tree, ports, pins, pin order and outline, with the new flops listed on the tree), goals of no cell moved or removed and at most 250 added, and release 1.4's goals of period and power.
The sign-off's frozen table does not count fill and decap cells, so the removed ones stand in the change's own list, and the run record gives their number and the decap capacitance lost.
The figures are in the run record.
From release 1.7 the changed top is laid out from its netlist (section "Release 1.7: resets that assert at clock edges"); the script and the checks of this change stay in the tree outside the build, and they run at commit ``555375e``.


Release 1.6: the two-row derivative
-----------------------------------

A two-plane feedback chip places one Antares-BBF block per plane, each in a slot of 3,200 x 2,000 um, with the ADC receiver on the north, the DAC driver on the south and the housekeeping block (SPI slave, clocks and test) on the west.
The strip (5796.48 x 1164.24 um) does not fit that slot, so release 1.6 adds a second top level, ``bbf_top_2x2``: the same four lanes in two rows of two, with the same function.
The strip stays the one-plane chip's product as release 1.5.

The derivative is a new layout of release 1.5's patched top netlist, the one that the changed strip top is proved against, so its register map, ``ID`` (0x0BBF0003), latency, streams and software are those of release 1.5.
The lane is release 1.4's hard block; its abstract now allows ``SYMMETRY X``, which the mirrored south row needs, and nothing else in its views changes.
The derivative's limits are the strip's with the core clock at 6.667 ns and the slot as goals on the die's width and height.

Two-row floorplan
~~~~~~~~~~~~~~~~~

The lane's north edge carries clock, reset, sample transport, register bus, scan and test (108 pins) in its west part, and its south edge carries the 40 kick pins in its east part.
The north row (``u_lane0``, ``u_lane1``) is upright and the south row (``u_lane2``, ``u_lane3``) is mirrored about the x axis (MX), so every lane's kick pins face the middle band and its input pins an outer band.
The mirror keeps every pin's x and maps the lane's TopMetal1 supply pins (3.56 to 737.32 um of its 740.88 um height) onto themselves.

.. list-table:: Floorplan of the derivative (um)
   :header-rows: 1
   :widths: 30 18 52

   * - Part
     - Size
     - Contents
   * - Margins
     - 3.84 x, 3.78 y
     -
   * - West region
     - 416.64 wide, full height
     - register port and registers, capture SRAMs and logic, reset synchronizers, core clock root, west pins
   * - West channel, each row
     - 39.84
     - plain: lane 2's transport, lane clock and test nets
   * - Lanes
     - 1303.20 x 740.88
     - north row R0, south row MX
   * - Column region
     - 120.00
     - placed, between the lane columns: the nets that cross a row and their buffers
   * - South, middle and north bands
     - 170.10 each (45 rows)
     - see below
   * - Die
     - 3190.56 x 1999.62
     - slot 3200 x 2000

The capture SRAMs fill the west region's width and block Metal1 to Metal4, so they stand at its south and north corners with their pins facing inward, and the region between them is the register bus's way from one band to the others.
The north band holds the sample FIFO and the distributor under the sample pins, feeding the north row directly.
The middle band holds the kick merge with its fill mask, the open-loop gate and the capture tap, beside the kick pins of all four lanes.
The south band holds the south row's transport and register-bus ends, and the kick FIFO with its output registers over the kick pins.

Routing capacity
~~~~~~~~~~~~~~~~

The lanes block every signal layer, so a net between bands crosses a row only in a west channel, in the column between the lane columns or in the west region beside its SRAMs.
Vertical wires use Metal2 and Metal4 (0.48 um pitch) and horizontal ones Metal3 and Metal5 (0.42 um pitch).
After the global router's layer cuts (Metal2 0.4, Metal3 to Metal5 0.15) and the via stacks of the TopMetal1 straps (about 13%), a channel of 39.84 um has about 104 usable tracks, and a band has 3.5 usable horizontal tracks per um of height.
We load a channel or a band to at most 80% of its usable tracks: 83 nets in a 39.84 um channel and 2.8 nets per um of band.

.. list-table:: Vertical crossings of the south row
   :header-rows: 1
   :widths: 34 14 52

   * - Path
     - Nets
     - Groups
   * - West channel
     - 26
     - lane 2's transport (20 and ``ready``), lane 2's clock, reset, scan enable and test mode
   * - Column between the lane columns
     - 89
     - lane 3's transport (21), the merged word into the kick FIFO (66), ``sample_clk``, lane 3's clock
   * - West region
     - 128
     - register bus of lanes 2 and 3 (46 broadcast, 66 read data and acknowledge), scan chains and test nets of both lanes

The first assignment put the merged word and lane 3's transport into a 39.84 um column channel: 89 nets against 83.
The lane columns therefore stand 120 um apart (250 sites) around a placed column region with rows, which the die's width of 3200 um allows (129.44 um at most), and every plain channel stays at 39.84 um.
The column's 120 um give about 315 usable vertical tracks.

.. list-table:: Least band heights from the east-west load at each band's busiest cut
   :header-rows: 1
   :widths: 14 52 12 12

   * - Band
     - Nets at the cut
     - Nets
     - Least height (um)
   * - North
     - west of lane 0's pins: register bus of the north row (46 broadcast, 66 read data and acknowledge), lane 0's and lane 1's transport, clocks, scan and test
     - 150
     - 53
   * - Middle
     - kick pins of lanes 1 and 3 on their way west (80), fill-mask bus (69), capture tap (42), merged word to the column (66), clock
     - 226
     - 80
   * - South
     - register bus of the south row (112), lane 2's transport from the west channel (21), clocks, scan and test
     - 149
     - 53

The slot leaves 510.68 um for the three bands.
Each band takes 45 rows (170.10 um), over twice its least height, which leaves room for the units' cells at about half density.
The channel check (``make channels-2x2``) holds the plain channels to 40 um, the column to the named region, and each band to its least height.

Unit boxes
~~~~~~~~~~

The placer keeps each of four groups in a box of its own and every other cell out of it.

.. list-table:: Unit boxes (um of the die)
   :header-rows: 1
   :widths: 16 30 54

   * - Box
     - Corners
     - Cells
   * - ``dealing``
     - (960, 1885.74) to (1760, 1995.84)
     - sample FIFO and distributor, 50,100 um2
   * - ``kick_fifo``
     - (1350, 3.78) to (2250, 108.78)
     - kick FIFO with its output registers, 46,000 um2
   * - ``transport2``, ``transport3``
     - (580, 113.88) to (1040, 173.88), (2000, 113.88) to (2460, 173.88)
     - the distributor's transport registers of lanes 2 and 3
   * - ``column``
     - (1763.52, 3.78) to (1883.52, 1825.74)
     - no group: any cell may stand in it, except in the two keep-outs below

Synthesis names registers only, so a gate joins a box when its nets of up to 16 pins reach no other box and at least as many cells of that box as cells of none.
Each box stops about 60 um short of the lane edge, so that a strip of its band stays free for the long nets and their repeaters.
The transport registers of the south row stand at those lanes' pins, so that their long wires (from the alignment register in the north band) lie in a full core period and not in the half period that the top has at the lane pins.

The column's first 80 um inside each row, next to the middle band, is a placement blockage: (1763.52, 834.76) to (1883.52, 914.76) and (1763.52, 1084.86) to (1883.52, 1164.86).
At the north row's edge the nets that pass between the bands (register reads and writes, lane 3's transport, the distributor's nets to the merge and capture, clocks and resets, about 208 in all) use about two thirds of the column's vertical tracks.
Without the blockage the placer filled that stretch with the merge's logic up to 115 um into the row, and global routing ended with 976 tracks of overflow on 432 gcell edges, almost all on Metal2 and Metal4 there.
With it the merge stays in the band, and 1 track on 1 edge is left (run 033).

The sample pins are centred over the ``dealing`` box (x = 1360 um), the kick pins under the column (x = 1823.52 um) and the west pins at mid-height (y = 1000 um).
Each edge keeps the strip's pin order and spacing (``scripts/pin_plan.py``), and the pin table of the first routed derivative is the footprint that the layout places and ``make footprint-2x2`` checks.

Clocks and power
~~~~~~~~~~~~~~~~

The core clock enters at the west edge, and the tree builder balances the top's flops against each lane's clock pin, which carries the lane's own insertion delay, as in the strip.
``sample_clk`` enters at the north edge and reaches the sample FIFO in the north band and the kick FIFO's read side and output registers in the south band, about 1.8 mm apart; the sign-off's port-register check holds their arrivals within 2% of the period or 300 ps of the mean.
TopMetal2 straps cross the whole die in pairs 45.36 um apart, shifted to stand at least 7.22 um from the four lane edges, and TopMetal1 straps stand in the top's own areas and join the lanes' TopMetal1 pins.
The sign-off feeds each rail at both ends of every TopMetal2 strap (88 points per rail), as the chip does; the IR drop limit is 1.5%, the top's share.
Fifty spare clusters follow the register port, registers, capture, merge, distributor and both FIFOs, so that every band and box has its own.
The dense boxes draw most of them, so clusters are added at the farthest flop until every flop of the top has one within 250 um; the capture's read registers in the west region stood up to 500 um from the nearest before.
Decap fills the free sites as in the strip.

Budgets
~~~~~~~

The budgets at the lane pins are the strip's: half the period from the mean clock arrival, and 0.6 of it on the register bus, against the lane's budget views.
The longest top wires are the register bus's broadcast nets, which reach both rows from the west region (about 2.75 mm), the transport from the ``dealing`` box to the south row (2.7 to 3.0 mm, no shorter than the strip's 2.9 mm), which the transport registers at the lane pins take in a full period, and the kick return from lanes 1 and 3 to the merge (about 1.3 mm).
The core clock's insertion may reach 5.1 ns and its skew over every core flop 0.7 ns.
The figures of the layout are in the run record.


Release 1.7: resets that assert at clock edges
----------------------------------------------

Release 1.7 mends three faults of the delivered top's RTL (release 1.4's RTL with the patches of ``eco/grow_damp``), with no new function:

* A flush before the start flag of a grow-damp capture reached the capture left the capture waiting for ever. A start that has not reached the capture now stays armed through a flush (section "Open-loop phase").
* The flush asserted asynchronously into the distributor's counters, its quiet count and the lanes' input, which it keeps, through flops that it reached at different times. The flush and the sample FIFO's write stop now assert at clock edges, and the FIFO's pointers survive a sample reset (section "Resets").
* The core reset asserted asynchronously into the enable, write enable and address of the capture SRAMs. The capture and its controls now take a core reset that asserts at a core edge (section "Resets").

Register map, ``ID`` (0x0BBF0003), latency, streams and software are those of releases 1.5 and 1.6, apart from the core edges at which the resets act.
The mends change cells of release 1.4 (the FIFO's pointers, the capture's write controls and the register decoder's capture bits), so the changed strip top ``bbf_top_eco2`` is no longer made on release 1.4's routed database: it is laid out from the synthesized netlist with the strip's floorplan, pins, hooks and settings, and signed off with the top's locked limits and release 1.5's goals of period and power, without the frozen table.
The derivative ``bbf_top_2x2`` lays out the same netlist with release 1.6's floorplan.
Release 1.4's top and the lane are unchanged.

Hold repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair after the tree and after global routing judges hold on estimated wires, with a margin of 0.1 ns.
In the derivative's layout of the mended netlist the path from ``u_capture.pending_data[19]`` into the data input of capture SRAM 0 took 0.36 ns less after detailed routing than on the global route's wires, where the repair had left it 0.19 ns, and it missed hold by 37 ps at the slow corner.
A level that sets ``HOLD_ECO_CELLS`` therefore mends the hold misses of its routed database in a stage of its own (``flow/common/hold_eco.tcl``), in a session of each corner, slow first:

* every endpoint whose hold slack in the layout's extraction, scaled to the corner as its reports are, lies below ``HOLD_ECO_MARGIN`` gets the smallest delay cell that brings it to the margin in front of its pin, where setup keeps ``SETUP_SLACK_MARGIN``;
* the fill and decap cells within 30 um go, the new cell starts at the nearest of their places and is legalized with every other cell locked, and the gaps are filled again;
* only the changed nets lose their wires and are routed again, with antennas cured by metal bridges.

The derivative sets 30 ps, over twice the largest clock arrival difference between the layout's extraction and the sign-off's (section "Parasitics and hold margin"); its figures are in the run record.
The strip's tops do not set it.

Setup repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout stages hold the top to its share at the lane pins through the lanes' budget views (section "Lane boundary"), with a setup margin of 50 ps on estimated wires.
In the changed strip top's layout the kick return from lane 2 to ``u_kick_merge.lane_keep[2]``, the top's tightest boundary group, then missed the top's share by 26 ps in the layout's extraction after detailed routing, and by 8 ps in the boundary check: an ``inv_1`` and a ``nor2_1`` on it each drive seven or eight gates of the 104:1 mask multiplexer.
A level that sets ``SETUP_ECO_MARGIN`` therefore mends the setup misses of its routed database in a stage of its own (``flow/common/setup_eco.tcl``), before the hold repair, at the slow corner and with the budget views:

* every endpoint below the margin has the gates of its worst path, the slowest stage first, given the next drive strength of the same function while that raises its slack, until it reaches the margin;
* the fill and decap cells within 10 um of a changed gate go, the changed gates are legalized with every other cell locked, and the gaps are filled again;
* only the nets of the changed gates lose their wires and are routed again.

The changed strip top sets 30 ps, over the 18 ps by which the layout's view read that path worse than the boundary check; its figures are in the run record.


Sign-off
--------

The sign-off command runs at each level, the lane and the top, with the limits of the specification.
It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics, port budgets and clock arrival at port registers, slew, capacitance and fanout, placement, macros, routing, antennas, the power grid and static IR drop, and DRC and LVS.
The lane is tested where it stands, by the top's testbench.
The project's own scripts measure what the command does not: flat timing across the two levels, the top's share of every lane boundary path, insertion delay and skew from the clock pin to each core flop, utilization, halos and channel widths, the latency of every word from the sample FIFO read to the kick FIFO write, the drops and tap waits of the tap queue and the FIFOs, power at the slow and fast corners, a scan shift through every chain, a short four-state simulation in which no control output is unknown after reset, a core reset in mid-stream whose core and flush synchronizers release one core cycle apart, and the two port checks (no sky130 name outside the sky130 wrappers, and kick and capture streams identical across the RTL, the sky130 netlist and the IHP netlist).

The stream-identity check runs every model case through the RTL, the sky130 reference netlist and the routed IHP netlists with one testbench.
The three resets are asserted at power-on and released together, and the setup and the case's register events are written through the register port.
A sample-reset event is played as the main bench plays it.
With event data 0 the word before the event is sent alone once every earlier kick has left, and a sample reset of 33 ns is asserted 12 core cycles after it.
With other event data that word is a marker sent within the stream, and the reset is asserted while its kick word is on the port.
Either way only the kick of that word is lost.
Each later word keeps the sample slot it has in the case, counted from that word, and the words whose slots fall less than 3 sample cycles after the release are left out.

A core-reset event stops the stream before its word.
With event data 0 the stream drains, and the core reset of minimum length (160 ns) is asserted right after the first core edge that follows the ``reg_clk`` edge latching the first setup write.
The core holds that write until the clear sweep ends and then performs it.
With other event data the word that many words back is a marker, and the reset is asserted while its kick word is on the port, so that kick and those of the words behind it are lost.
The bench then reads ``STATUS`` until the lanes are ready.
Either way the setup is written again, as software loads the block after a core reset, and the stream resumes at the word of the event.
The words before the next marker are dropped and counted in ``DROP_COUNT``.

A register-reset event applies to the register write that follows it at the same word.
The write starts from an idle handshake, and the register reset of minimum length (160 ns) is asserted right after the first core edge that follows the ``reg_clk`` edge latching it.
The core has then started the access, completes it and does not acknowledge it.
The request stays high, and the write is performed again and acknowledged once.
The bench fails unless the port's abandon flop rises exactly once during that access and never during any other.

The model applies each register write once, at the word of its event, because a register reset clears only the handshake.
At a core reset it returns every register to its reset value and each lane memory to its swept value, keeps the capture buffers and applies the setup again.
The model rejects a case in which a word behind the marker of a core reset holds the captured bunch, because whether that entry is written depends on the clock phases.

.. list-table:: Events of the case ``mid_resets``
   :header-rows: 1

   * - Word
     - Event
     - What the case shows
   * - 939 (turn 9, word 3)
     - register reset during the write of 1 to ``TURN_LANE``
     - the write lands once or twice and is acknowledged once, and the marker of turn 10 realigns the stream
   * - 1464 (turn 14, word 8)
     - core reset, 8 words back to the marker
     - the kicks of words 1456 to 1463 are lost, the rotation returns to 0, and dealing starts again at turn 15
   * - 2546 (turn 24, word 50)
     - core reset during the first setup write, stream drained
     - the held broadcast write is performed after the clear sweep
   * - 2714 (turn 26, word 10)
     - register reset during a write to lane 3 ``STATE`` word 200
     - the access across the lane bus completes once, and the word reads back in lane 3 only

Capture entries 8 to 12 were written before the second core reset and are not reached by the fill after it, and the check reads them back as well.

Across the three designs we compare every line of the testbench log:

* each kick word with its turn marker, stamped with the ``sample_clk`` cycle in which ``kick_valid`` is seen,
* each register access with its address and data, stamped with the core cycle in which the acknowledge flop of the register port rose and with the ``reg_clk`` cycle in which ``reg_ack`` is seen,
* each mid-stream core or register reset with the core, ``sample_clk`` and ``reg_clk`` cycles at which it was asserted,
* each access that the core abandoned, stamped with the core cycle in which the abandon flop rose.

Against the model we compare the kick words and the reads after the stream (the case's read-back, ``CAPTURE_STATUS`` and the captured entries, with those that a case lists beyond that, such as the entries kept through a core reset), without their cycles.

The check does not cover timing.
The netlists run without their timing blocks and every flop output switches 0.1 ps after its clock edge, so each crossing samples as in the RTL and the check compares logic under ideal crossings.
The core-cycle stamp needs the acknowledge flop (``u_reg_port.ack_level``) and the abandon count needs the abandon flop (``u_reg_port.abandoned``) under their RTL names in each netlist, and the check fails where either is missing.
The second stamp stays in ``reg_clk`` cycles because ``reg_ack`` and ``reg_rdata`` leave from register-clock flops.
Core and register resets are applied at power-on in every case, and in mid-stream in ``mid_resets``, each at one point of the stream and of the register handshake rather than at every phase.

The case ``single_capture`` takes 516 turns, and the stream bench holds up to 65,536 words.
Its captured bunch 197 sits in word 49 of the turn, and the last write comes 11 words after it (bunch 193 in word 48 and the write 14 words after it in the cases made at 7.272 ns).

.. list-table:: Events of the case ``single_capture``
   :header-rows: 1

   * - Word
     - Event
     - What the case shows
   * - 3 (turn 0, word 3)
     - write of 3 to ``CAPTURE_CTRL``
     - single capture joins the running capture without a restart, and buffer 0 fills in turns 0 to 255 and stops
   * - 26835 (turn 258, word 3)
     - write of 3 to ``CAPTURE_CTRL``
     - after two stopped turns the re-arm fills buffer 1 from index 0 in turns 258 to 513
   * - 53412 (turn 513, word 60)
     - write of 1 to ``CAPTURE_CTRL``
     - the write meets entry 255 of buffer 1 and wins, so the capture goes on at index 0 of buffer 0 with single capture off

The last write is timed for the stream bench, in which it lands in the very cycle of the write of entry 255.
A write of 1 has the same outcome a cycle earlier or later, so the model applies it between words.
Where the stop wins the collision or comes a cycle late, the capture ends instead, and ``CAPTURE_CTRL``, ``STATUS`` and ``CAPTURE_STATUS`` read differently from the model.
The read-back covers buffer 1 and entries 0 and 1 of buffer 0, and the case lists entries 2 to 255 of buffer 0, which still hold the first fill.

Reset release spread
~~~~~~~~~~~~~~~~~~~~

The release of ``core_rst_n`` reaches the core synchronizer (``u_core_reset``) and the flush synchronizer (``u_flush_reset``) asynchronously, so in silicon they can leave reset one core cycle apart, in either order (table "Crossing bounds").
The reset-spread check (``make reset-spread``, part of ``make signoff``) simulates that on the RTL at core periods of 6.65 ns and 7.272 ns, in three runs at each: the core synchronizer first, the flush synchronizer first, and both together as the control.
The simulation has no metastability, so the spread is made by forcing the first stage of the late synchronizer to 0 from the release across the first core edge and then releasing it, as a first stage that meets the release in its recovery window and resolves to 0 would do.
The late synchronizer then releases at the third core edge after ``core_rst_n`` rises and the other at the second, and the run fails unless it sees them at exactly those edges.

The bench configures every lane bunch so that its kick depends on its own sample alone (a = b = 0, k2 = 0, the refresh frozen, a phase index of 0 or 128) and opens the fill mask.
It sends a word on every sample clock, each with data of its own and a marker every 104 words.
After two dealt turns it asserts ``core_rst_n`` for its minimum length of 160 ns right after word 50 of a turn, while 14 words (15 at 7.272 ns) are in the core, 3 in the kick FIFO and a kick word on the port.
The stream goes on through the reset and the clear sweep, and stops once three turns are dealt after the release.
The bench follows every word by its data from the sample FIFO read through the distributor and the kick FIFO write to the kick port, and the drop and latency checkers are bound as in their own runs.
Each kick word before the reset must equal the stateless kicks of its word, which shows that the bench pairs kick words with their words (all 238 carry data, 236 at 7.272 ns).
A run passes only when:

* no kick word that leaves the port after the assertion belongs to a word dealt before it, every kick word after the reset carries 0 because the reset cleared the fill mask, and the first kick word after it carries the marker;
* the first word dealt after the release is the first marker that reaches the distributor with all lanes ready, at least one marker before it met lanes not ready, every later word is dealt, and ``MARKER_ERRORS`` reads 0;
* every word dealt after the release takes 18 core cycles from the sample FIFO read to the kick FIFO write, and the latency checker finds 18 for every word of the run;
* every word that the sample port takes after the release is written into the sample FIFO, read by the core, and either dealt, with its kick word at the port, or counted in ``DROP_COUNT``, and no tap queue or FIFO drops a word;
* no control output (``kick_valid``, ``kick_turn``, ``reg_ack``, ``scan_out``, and ``kick_data`` and ``reg_rdata`` where they are defined) is unknown at any rising edge of the three clocks from the release on.

All six runs pass.

.. list-table:: Outcome of the reset-spread check
   :header-rows: 1

   * - Core period
     - All lanes ready after the release
     - Dealing resumes
     - After the release
   * - 6.65 ns
     - 259 core cycles, 260 with the core synchronizer last
     - at the next marker, 37 core cycles after ready (36 with the core synchronizer last), after 2 markers met the sweep
     - 316 words dealt at 18 core cycles, 240 dropped and counted
   * - 7.272 ns
     - 259 core cycles, 260 with the core synchronizer last
     - at the next marker, 12 core cycles after ready (11 with the core synchronizer last), after 2 markers met the sweep
     - 316 words dealt at 18 core cycles, 240 dropped and counted

The spread moves only the cycle in which the lanes become ready.
Nothing is in flight at the release, and the first word written after it reaches the sample FIFO's read register no earlier than 3 T_s + 2 T_c after the release (37.3 ns at 6.65 ns, and 44.0 ns at the seventh core edge in the runs), while both synchronizers have released by the third core edge, less than 3 T_c (19.95 ns) after it.
A sample-side or pointer synchronizer that resolves late only delays that word.

``make reset-spread-selftest``, also part of ``make signoff``, runs the same bench on five bad inputs at 6.65 ns, in all three orders, and passes only if each fails its own check in every run while the stream before the reset passes:

* the kick FIFO's read side reset by ``sample_rst_n`` alone, which lets the core reset leave it reading its old storage (no stale kick: two kick words of data come out during the reset);
* the sample FIFO's write side reset by ``sample_rst_n`` alone (no word dropped: the write side goes on through the reset, 23 or 24 words are dropped into the full FIFO, and the core reads 8 words more than were written after the release);
* a distributor that starts at a marker without ``lanes_ready`` (dealing resumes: it deals marker word 332 with the lanes still sweeping);
* a kick FIFO whose reset leaves ``kick_valid`` unknown (known outputs: unknown at 6 edges after the release);
* the real RTL held to a latency of 17 core cycles (latency: 316 faults).

The mutants are copies of one RTL file each, changed in the build folder.
The check covers one point of the stream and one phase of the three clocks at each period, and the netlists are not run.

Reset arrival skew
~~~~~~~~~~~~~~~~~~

A reset reaches the flops it clears through a buffer tree, at times up to a large fraction of a core cycle apart.
Simulators clear every flop at one instant, so the reset-skew check (``make reset-skew-eco2``, part of ``make signoff`` and of CI) skews that arrival in an RTL simulation of the delivered top, at core periods of 6.65 ns and 7.272 ns.
It finds the flush and the capture's reset in ``bbf_top`` and the block ports that they reach, keeps a copy of each that follows it 0.3 or 0.7 of a core period later, and drives one group of flops from the copy, either by forcing the group's reset port to it or, where both groups share a block, by forcing the early group to its reset value when the reset falls.

* Flush: once words are dealt, ``sample_rst_n`` is held low for 40 ns at 12 phases of a core cycle, once on a mid-turn word and once on a marker, with the FIFO's core side late, the distributor late, or the distributor's ``position`` and ``rotation`` early. The change of ``DROP_COUNT`` and ``MARKER_ERRORS`` and the quiet gap (last deal, full quiet count, resume) of every pulse must equal those of the run without skew.
* Sample write stop: through the flush part, after every sample edge, the sample FIFO's input register must have taken the port exactly where the write stop allows it, from two sample edges of ``sample_rst_n`` (a word at the first edge after the fall, none from the second, and words again from the edge after the stop's release), with at least one word taken while ``sample_rst_n`` is low and one offered and not taken.
* Core reset: single captures of one bunch, with ``core_rst_n`` held for 160 ns at the same 12 phases in the cycle before a capture write, and once in the fill of the second buffer, with the capture's address flops or its enable flops early. Both buffers, read from the SRAM models, must hold every entry that they held at the assertion, and the entry in flight may hold its new word.

On the RTL of releases 1.5 and 1.6 it fails 16 of 136 items: ``DROP_COUNT`` one higher than without skew, a marker error counted and the quiet gap moved by a cycle, and a capture write landing in entry 0 of buffer 0, at exactly the phases where the skew window reaches the next core edge.
On the mended RTL both resets fall right after a core edge, and all 132 items pass.
``make reset-skew-selftest`` runs it on four copies of the mended top in the build folder, and passes only if each fails its own item: the flush asserted asynchronously again (agreement, with the FIFO's core side late or the distributor's ``position`` and ``rotation`` early, since the FIFO's output valid takes the flush as its reset and a late distributor alone then sees no word), the capture on the asynchronous core reset (buffers intact), and the sample FIFO's write stop taken from the reset pin at once or never asserted (write stop). The last two are the sign-off's surviving mutants of the write stop's multiplexer, which its bench cannot see, since a simulation asserts every reset at one instant and the bench offers no word during a reset.
It does not model a runt clock on a counter's gate or an unknown value on an SRAM pin inside its setup or hold window, and it runs on the RTL only.

Single capture
~~~~~~~~~~~~~~

The bench's ``single_capture`` run meets entry 255 with register writes in chosen cycles.
The sign-off bench holds twelve runs at most, so from release 1.2 the register-reset trials run at the end of the ``reset_all`` run, and ``single_capture`` takes their place.

The run captures bunch 406, in word 101 of the turn.
It pauses the stream before a marker and restarts it at a sample edge chosen so that the ``reg_clk`` edge that takes a ``CAPTURE_CTRL`` write falls d core edges after the sample edge of the captured word.
A write of 0 lets the word be captured only when it lands in the cycle of the capture write or later, so stop trials over d from 8 to 28 find the first d that still captures, which places a write in that cycle.
The trials fail when the captures do not switch exactly once over the range, or switch within two steps of its ends.
At the bench's clocks that d is 18.

.. list-table:: Writes that meet entry 255 in the ``single_capture`` run
   :header-rows: 1

   * - Write
     - Cycle
     - Expected outcome
   * - 3
     - one before entry 255
     - the stop follows, and ``CAPTURE_CTRL`` reads 2
   * - 3
     - of entry 255
     - the capture runs on without a restart, ``CAPTURE_CTRL`` reads 3, and the next two turns fill entries 0 and 1 of the other buffer
   * - 0
     - of entry 255
     - entry 255 is written and the capture stops, and ``CAPTURE_CTRL`` reads 0

The first row shows that the d found is not a cycle after entry 255, and the last row that it is not a cycle before it.
Around them the run stops a single capture with no write near it and checks ``CAPTURE_CTRL``, ``STATUS`` and ``CAPTURE_STATUS`` before and after entry 255 and two turns later, reads back both buffers, and re-arms into the other buffer at index 0.
It then asserts a core reset of minimum length during a single capture, reads ``CAPTURE_CTRL`` in the first ``reg_clk`` cycle after release, and checks that the buffers kept their entries and that the next capture starts at index 0 of buffer 0.

Capture restart pulse
~~~~~~~~~~~~~~~~~~~~~

No port shows the restart pulse that the register decoder sends to the capture, so an own test checks it at the unit (``make capture-restart``, part of ``make signoff``).
It runs ``bbf_regs`` and ``bbf_capture`` alone, with the kit's SRAM and clock-gate models, and feeds one capture a core cycle.
After a reset and an arming write of 3, it writes ``CAPTURE_CTRL`` one core cycle before, in and one cycle after the cycle in which the single capture writes entry 255 of buffer 0, once with 3 and once with 1.
A second capture meets the cycle after entry 255, where a restart pulse would skip it.
In every cycle of the six runs the test reads ``capture_restart``, the enable and single bits, the write index, the active buffer, the completed count and each capture write inside the units.
It then follows 257 more captures, reads ``CAPTURE_CTRL`` and ``CAPTURE_STATUS`` through the decoder, and reads back both buffers.
The expected outcomes are those of the Antares-BBF interface specification, sections "Capture" and "Requests that meet".
In every run entry 255 is written, and in the next cycle the index reads 0, the active buffer 1 and the completed count 1.

.. list-table:: Writes around entry 255 in the capture restart test
   :header-rows: 1

   * - Write
     - Cycle
     - Expected outcome
   * - 3
     - one before entry 255
     - no restart pulse; the stop follows, ``CAPTURE_CTRL`` reads 2, and no later capture is written
   * - 1
     - one before entry 255
     - no restart pulse; single capture is off, so the capture runs on from index 0 of buffer 1 into buffer 0
   * - 3
     - of entry 255
     - no restart pulse; the write wins over the stop, ``CAPTURE_CTRL`` reads 3, and the capture runs on from index 0 of buffer 1 and stops after its entry 255
   * - 1
     - of entry 255
     - no restart pulse; ``CAPTURE_CTRL`` reads 1, and the capture runs on from index 0 of buffer 1 into buffer 0
   * - 3
     - one after entry 255
     - the stop has cleared the enable, so a restart pulse follows the write; the capture starts at index 0 of buffer 1 and stops after its entry 255
   * - 1
     - one after entry 255
     - a restart pulse follows the write, and the capture runs on from index 0 of buffer 1 into buffer 0

The RTL passes all 48 checks of the six runs, and the test takes about a second.
``make capture-restart-selftest``, also part of ``make signoff``, runs it on two mutated copies of ``bbf_regs`` in the build folder and passes only if each fails on the writes in the cycle of entry 255.
With the restart sent on every write of 1, whatever the enable, those writes send a pulse into the next cycle, which skips the second capture, and the write one cycle earlier sends one into the cycle of entry 255, which is then not written.
With the stop winning over a write in the same cycle, those writes leave the capture stopped.

Release 1.5's copy of the test (``eco/grow_damp``) wires the new ports, and it adds a second decoder whose inputs the test drives.
It reads each input field of ``STATUS``, ``DROP_COUNT``, ``MARKER_ERRORS``, ``CAPTURE_STATUS``, ``GROW_TURNS`` and ``FILL_MASK0`` once at 0 and then with each field bit alone at 1 (106 reads, one check per register, 54 checks in all).
The reason is a surviving mutant of the sign-off's mutation check on the changed top: bit 28 of the top read data stuck at 0, which only ``CAPTURE_STATUS``'s completed count sets, after 4096 buffers, beyond any bench run.
A third mutant in the self-test holds that bit at 0, and the walk fails on it.


RTL freeze
----------

The RTL is frozen at commit ``06e6487``.
The lane signed off on it (run 004), the bench covers 100% of the lines and 99.7% of the branches, and the mutation check passes at both levels.
From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in its run record.

One change followed, with the failing ``flush_refresh`` run as its reason: the distributor's quiet gap after a flush grew from 20 to 48 core cycles (review row 16, commit ``581b979``, run 008).

Release 1.2 changes no file in ``rtl/``.
Its single capture stood as a patch beside the RTL with the bench, model and case changes, asked for by software after tape-out and made in the metal layers of the top (review rows 26 to 29).

Release 1.3 folds that patch into ``rtl/``, ``tb/``, ``model/`` and ``tests/``, with ``ID`` still 0x0BBF0002, and adds the clock gates of section "Clocks, modes and test".
Their reason is the power report by instance of run 017, which showed the FIFO storage and the gain pipe's value store clocking every cycle while they load in one cycle of eight or nine (review rows 30 to 35).

Release 1.5 changes no file in ``rtl/``.
Its open-loop phase stands as a patch beside the RTL (``eco/grow_damp``) with the model, bench, case and own-test changes, and is made on release 1.4's routed top (review rows 48 to 52).
