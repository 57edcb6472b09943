Antares-BBF interface
=====================

The top, ``bbf_top``, meets the ADC receiver on its north edge, the DAC driver on its south edge, and the chip's clock, reset, SPI slave and test controller on its west edge.
Each of the four lanes, ``bbf_lane``, meets only the top.
Data ports are sampled and launched on the rising edge of their clock.
Arithmetic, latency inside the block and the effect of each reset are given in the specification.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 13 8 50

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, up to 150 MHz (137.5 MHz before release 1.4)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - register-port handshake reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - west
     - request of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid from the rise of ``reg_ack`` after a read
   * - ``scan_en``
     - in
     - 1
     - all
     - west
     - scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in the scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 12
     - chain's clock
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - chain's clock
     - west
     - scan chain outputs, 0 until the chains are stitched
   * - ``sample_clk``
     - in
     - 1
     -
     - north
     - sample clock, 124.9 MHz (RF/4)
   * - ``sample_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - sample-domain reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``sample_clk``
     - north
     - a sample word is present
   * - ``sample_turn``
     - in
     - 1
     - ``sample_clk``
     - north
     - turn marker of the word
   * - ``sample_data``
     - in
     - 48
     - ``sample_clk``
     - north
     - four signed 12-bit samples
   * - ``kick_valid``
     - out
     - 1
     - ``sample_clk``
     - south
     - a kick word is present
   * - ``kick_turn``
     - out
     - 1
     - ``sample_clk``
     - south
     - turn marker of the word
   * - ``kick_data``
     - out
     - 64
     - ``sample_clk``
     - south
     - four signed 16-bit kicks

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 7 are the lane chains (lane p chains 0 and 1 on 2p and 2p+1), 8 and 9 the top core chains, 10 the sample chain and 11 the register chain.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 46 18 36

   * - Ports
     - Clock
     - Budget
   * - ``sample_valid``, ``sample_turn``, ``sample_data``
     - ``sample_clk``
     - input delay 3.2 ns (receiver adjacent)
   * - ``kick_valid``, ``kick_turn``, ``kick_data``
     - ``sample_clk``
     - output delay 3.6 ns (DAC driver adjacent)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 22 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 22 ns


Lane ports
----------

The top drives each lane input from a core-clock register and registers each lane output, which makes every lane port a register-to-register path across the boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 8 53

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - reset, active low, asserted asynchronously and released synchronously by the top
   * - ``ready``
     - out
     - 1
     - ``clk``
     - north
     - 1 once the clear sweep after reset is done, until the next reset
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - north
     - a sample is present
   * - ``smp_bunch``
     - in
     - 7
     - ``clk``
     - north
     - lane bunch number, 0 to 103
   * - ``smp_data``
     - in
     - 12
     - ``clk``
     - north
     - signed sample
   * - ``cfg_req``
     - in
     - 1
     - ``clk``
     - north
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``clk``
     - north
     - lane register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk``
     - north
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk``
     - north
     - read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - scan mode
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - north
     - scan chain outputs, 0 until the chains are stitched
   * - ``kick_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``smp_valid`` of 12 cycles earlier
   * - ``kick_bunch``
     - out
     - 7
     - ``clk``
     - south
     - ``smp_bunch`` of that sample
   * - ``kick_data``
     - out
     - 16
     - ``clk``
     - south
     - kick u, signed DAC LSB
   * - ``kick_innov``
     - out
     - 16
     - ``clk``
     - south
     - innovation e, signed, 1/16 ADC LSB

The lane takes one sample per cycle and never stalls.
The kick outputs are registered and follow the sample at the lane inputs by 12 cycles.
``kick_data``, ``kick_bunch`` and ``kick_innov`` are defined only while ``kick_valid`` is 1.


Sample stream
-------------

A word is transferred at each rising edge of ``sample_clk`` at which ``sample_valid`` is 1.
Gaps are allowed, and ``sample_turn`` is read only with ``sample_valid``.
Position i (0 to 3) of a word is ``sample_data[12i+11:12i]``, a signed 12-bit sample.

``sample_turn`` marks the word that holds bunch 0, and ``TURN_LANE`` (L) gives the position of bunch 0 in that word.
Counting words w from the marked word (0 to 103), position i holds global bunch (4w + i - L) mod 416.
With L = 1 the marked word holds bunches 415, 0, 1 and 2.
Global bunch B is kept by lane B mod 4 at memory word B div 4.
A marker is expected every 104 words.

Only words that the distributor deals produce kicks.
Words before the first marker after reset, words around a lost or moved marker and words after a flush are dropped and counted in ``DROP_COUNT``, as the specification's distributor state machine says.


Kick stream
-----------

The block writes one kick word for each dealt sample word, in the same order.
The only exception is a flush, which discards the kicks of words dealt before it (see Resets in the specification).
Output word n carries in position i the kick for the bunch at position i of dealt input word n, in ``kick_data[16i+15:16i]`` as a signed 16-bit value in DAC LSB.
The kick is 0 when the fill-mask bit of that bunch is 0.
``kick_turn`` is the marker of input word n.

``kick_valid`` is 1 for one ``sample_clk`` cycle per word.
``kick_data`` and ``kick_turn`` are defined only while ``kick_valid`` is 1.
The core latency from sample FIFO read to kick FIFO write is fixed, and the latency from port to port varies by a few cycles with the phase of the clocks at the two FIFO crossings.


Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
   It holds all four until it sees ``reg_ack`` at 1.
2. The port latches direction, address and data at the first ``reg_clk`` edge that sees ``reg_req`` at 1 once the previous access is over.
3. The request crosses into the core, the core performs the access, and the acknowledge crosses back.
   ``reg_ack`` rises, and after a read ``reg_rdata`` is valid from the same edge.
4. The master drops ``reg_req``.
   ``reg_ack`` falls at the first edge that sees ``reg_req`` at 0.
5. The master can raise ``reg_req`` for the next access once ``reg_ack`` is 0.

The access time is not fixed.
It includes two synchronizer crossings and the time the core waits for a free cycle on the resource it accesses.
``reg_rdata`` is loaded only at the edge at which ``reg_ack`` rises, and no reset clears it.
A reset that asserts within the setup or hold time of that edge can leave any value on ``reg_rdata``, and the access counts as not acknowledged.
After a write its value is not specified.
A reset that asserts after the edge at which ``reg_ack`` rises, and before the master's next edge, clears ``reg_ack`` unseen.
``reg_rdata`` then already holds the data of that access, or the unspecified value of a write, and the access counts as not acknowledged.
The master has already taken the data of its previous access, and it performs the cut access again.

Let c be the first ``core_clk`` edge after the ``reg_clk`` edge that latches the access.
The core performs a top-register access at core edge c + 3 and raises its acknowledge level at edge c + 4.
A broadcast read, a write to a capture buffer and an access to an unlisted address take the same edges, the broadcast read once all lanes are ready.
A capture-buffer read raises the acknowledge level at edge c + 7, or at c + 8 where it meets a capture write to its buffer.
For a lane-window access or a broadcast write the lanes register the request at core edge c + 4, which is their edge 0, and the core raises its acknowledge level at edge c + 7 + n, with the lane's acknowledge edge n from Lane bus.
For a broadcast, n is the latest of the four lanes.
While the sample clock stays at or below 0.9815 times the core clock (Antares-BBF specification, section "FIFO and tap-queue depths"), the wait w of a memory-window access is at most 54 core cycles.
Samples then reach a lane in at most 54 core cycles in a row, because 55 successive sample words span more than 55 core periods, and the state, gain-read and kick-parameter ports are busy only in the cycles in which the state path reads or writes back a sample.
The covariance port and the gain write port are never busy two cycles in a row.
``reg_ack`` rises at the third ``reg_clk`` edge after the acknowledge level.
These counts hold where each synchronizer passes a level in exactly two edges of its clock, as in simulation, and in silicon either crossing can take one edge more and w one cycle more.

Register reads have no side effects, and writes are idempotent, except the clears of ``DROP_COUNT`` and ``MARKER_ERRORS``, which a repeat performs again, losing the events counted between the two.
An access that a reset interrupts can therefore be performed again.
No access is acknowledged while the core is in reset.


Lane bus
--------

The top reaches the lane registers over the lane bus (the ``cfg_*`` ports) on ``clk``:

1. The top raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all of them until it sees ``cfg_ack`` at 1.
2. The lane registers ``cfg_req`` and starts an access on its rising edge.
3. The lane asserts ``cfg_ack`` for one cycle, with ``cfg_rdata`` valid in that cycle.
4. The top drops ``cfg_req`` for at least one cycle before the next access.

A lane acknowledges nothing while ``rst_n`` is low or ``ready`` is 0.
For a broadcast the top raises ``cfg_req`` on all four lanes, collects each lane's acknowledge, which can come in different cycles, and drops all four requests once all have acknowledged.
A lane that has acknowledged starts nothing more while its ``cfg_req`` stays high.

Edges of ``clk`` are counted from the edge at which the lane registers ``cfg_req`` high (edge 0).
``cfg_ack`` rises at the edge in the table and stays 1 for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``cfg_ack`` rises at edge
   * - Read or write of a lane register (0x000 to 0x005), except the write below
     - 1
   * - Write of ``GAIN_FREEZE`` with bit 0 at 1
     - max(5, i), at most 51
   * - Write to a memory window
     - 1 + w, or 1 at an odd ``COV`` or ``KPARAM`` address
   * - Read of a memory window
     - 3 + w

A lane register read returns the value of the cycle that ends at edge 1.
A memory-window access waits for a free cycle of its port, and w is the number of cycles from edge 0 in which that port is busy (see Register port for its bound).
The freeze takes effect at edge 1.
Edge i is the first edge after edge 2 that ends a cycle in which the tap queue and the gain pipe are empty, that is, in which ``LANE_STATUS[1]`` reads 1.
With the pipe already empty, the freeze is therefore acknowledged at edge 5, four cycles after any other lane register write would be.

The bound of 51 follows from the refresh schedule at S = 9.
The state path can still pass on a tap at edge 1, which enters the tap queue at edge 2, and no tap enters after that.
The refresh of that tap starts on the next boundary of the slot counter, or one boundary later behind a tap that is already queued.
Taps are at least 6 samples apart, and two gaps in a row span at least 15 samples, so that refresh starts by the cycle that ends at edge 14.
A refresh that starts in the cycle that ends at edge s leaves the pipe empty from the cycle that ends at edge s + 37, which gives i at most 51.


Top registers
-------------

Addresses are word addresses on ``reg_addr``, and data is 32 bits.
The top registers are reset by ``core_rst_n``.
A read returns only the field bits of a register, zero-extended, and a write keeps only the field bits.
Writes to read-only registers are ignored, and any address not listed reads 0 and ignores writes.
All accesses are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 10 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - by release
     - [31:0] constant that names the release (see below)
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - [0] all four lanes ready, [1] the distributor is in DEAL, [2] copy of ``CAPTURE_CTRL[0]``, [3] open-loop phase armed or running (from release 1.5)
   * - 0x0002
     - ``TURN_LANE``
     - RW
     - 0
     - [1:0] L, position of bunch 0 in the marked word, taken at a marker
   * - 0x0003
     - ``DROP_COUNT``
     - RO, a write clears
     - 0
     - [15:0] words received and not dealt, saturating at 0xFFFF
   * - 0x0004
     - ``MARKER_ERRORS``
     - RO, a write clears
     - 0
     - [15:0] unexpected and missing markers, saturating at 0xFFFF
   * - 0x0005
     - ``CAPTURE_BUNCH``
     - RW
     - 0
     - [8:0] global bunch to capture, values of 416 and above capture nothing
   * - 0x0006
     - ``CAPTURE_CTRL``
     - RW
     - 0
     - [0] capture enable, [1] single capture (from release 1.2), [2] grow-damp select (from release 1.5)
   * - 0x0007
     - ``CAPTURE_STATUS``
     - RO
     - 0
     - [7:0] next write index, [8] active buffer (the one being filled), [31:16] buffers completed, wrapping
   * - 0x0008
     - ``GROW_TURNS``
     - RW
     - 0
     - [7:0] N, the number of open-loop turns of a grow-damp measurement (from release 1.5)
   * - 0x0010 to 0x001C
     - ``FILL_MASK0`` to ``FILL_MASK12``
     - RW
     - 0
     - word j bit k is bunch 32j + k, 1 sends the kick, 0 sends 0
   * - 0x0100 to 0x01FF
     - ``CAPTURE0``
     - RO
     - none
     - entry n of buffer 0: [31:16] innovation, [15:0] kick after the mask
   * - 0x0200 to 0x02FF
     - ``CAPTURE1``
     - RO
     - none
     - entry n of buffer 1, same fields
   * - 0x1000 to 0x4FFF
     - lane windows
     - RW
     -
     - lane p at 0x1000 (p + 1), lane address ``reg_addr[11:0]``
   * - 0x8000 to 0x8FFF
     - broadcast
     - WO
     -
     - a write goes to all four lanes at ``reg_addr[11:0]``, a read returns 0

``STATUS[1]`` is 1 while the distributor is in DEAL, and it stays 1 after the sample stream stops, because only a word, a flush or a reset moves the distributor out of DEAL.
The fill mask resets to 0, so no kick is sent until software writes it.

``ID`` tells software which release it runs on.
Release 1.1 has no ``CAPTURE_CTRL[1]``, so there the bit reads 0 and a write to it is ignored.
Releases before 1.5 have no ``GROW_TURNS``, ``CAPTURE_CTRL[2]`` or ``STATUS[3]``: the address reads 0, the bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Release
     - ``ID``
     - Change
   * - 1.1
     - 0x0BBF0001
     -
   * - 1.2
     - 0x0BBF0002
     - single capture, ``CAPTURE_CTRL[1]``
   * - 1.3 and 1.4
     - 0x0BBF0002
     - no change of function
   * - 1.5
     - 0x0BBF0003
     - grow-damp open-loop turns, ``GROW_TURNS``, ``CAPTURE_CTRL[2]`` and ``STATUS[3]``
   * - 1.6
     - 0x0BBF0003
     - no change of function: release 1.5's block laid out in two rows (``bbf_top_2x2``) for the two-plane chip, beside the strip


Lane registers
--------------

A lane address is ``cfg_addr[11:0]``, reached through the lane window or the broadcast range.
The lane registers are reset by the lane's ``rst_n``, and the memories take their values from the clear sweep that follows it.
Reads return the field zero-extended, writes keep the field bits, and unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_STATUS``
     - RO
     -
     - [0] ready, [1] refresh idle (tap queue and gain pipe empty), [2] copy of ``GAIN_FREEZE``
   * - 0x001
     - ``COEF_A``
     - RW
     - 0
     - [15:0] a, signed Q2.14
   * - 0x002
     - ``COEF_B``
     - RW
     - 0
     - [15:0] b, signed Q2.14
   * - 0x003
     - ``PROCESS_NOISE``
     - RW
     - 0
     - [15:0] q, signed covariance units
   * - 0x004
     - ``GAIN_FREEZE``
     - RW
     - 0
     - [0] 1 stops new taps, a write of 1 is acknowledged once the tap queue and the gain pipe are empty (see Lane bus)
   * - 0x005
     - ``WIDE_HI``
     - RW
     - 0
     - [15:0] bits [47:32] for the next 48-bit window writes
   * - 0x100 to 0x1FF
     - ``STATE``
     - RW
     - swept 0
     - word n: [31:16] x2, [15:0] x1
   * - 0x200 to 0x2FF
     - ``GAIN``
     - RW
     - swept 0
     - word n: [31:16] k2, [15:0] k1
   * - 0x400 to 0x5FF
     - ``COV``
     - RW
     - swept
     - word n = {p22, p12, p11}, swept to {0x1000, 0, 0x1000}, two addresses per word
   * - 0x600 to 0x7FF
     - ``KPARAM``
     - RW
     - swept 0
     - word n = {r, phi, g}, two addresses per word

``LANE_STATUS[0]`` always reads 1, since a lane serves no access before it is ready.
Each memory has 256 words.
The stream uses words 0 to 103, and words 104 to 255 are plain storage that the sweep clears and nothing else touches.


Memory windows
--------------

``STATE`` and ``GAIN`` have one address per 32-bit word, at 0x100 + n and 0x200 + n.

``COV`` and ``KPARAM`` hold 48-bit words, two addresses per word:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Address
     - Read
     - Write
   * - base + 2n
     - bits [31:0] of word n
     - stores {``WIDE_HI``, ``wdata[31:0]``} into word n
   * - base + 2n + 1
     - bits [47:32] of word n in [15:0], upper bits 0
     - ignored and acknowledged

The base is 0x400 for ``COV`` and 0x600 for ``KPARAM``.
To write a 48-bit word, software writes ``WIDE_HI`` with bits [47:32] and then the even address with bits [31:0].
Memory writes are whole words.
``WIDE_HI`` is not cleared by a window write, and a run of words with the same upper field needs one ``WIDE_HI`` write.
Each lane has its own ``WIDE_HI``.
A broadcast write to ``WIDE_HI`` sets it in all four lanes, and a broadcast write to an even window address stores each lane's own ``WIDE_HI``.


Capture
-------

While ``CAPTURE_CTRL[0]`` is 1, each kick word that holds global bunch ``CAPTURE_BUNCH`` writes {innovation, kick after the mask} of that bunch to the active buffer at the write index.
The index then increments.
After index 255 is written, the index wraps to 0, the active buffer toggles and the completed count increments.
A buffer therefore fills in 256 dealt turns.

* Only dealt words write, because only they become kick words.
* Clearing ``CAPTURE_CTRL[0]`` stops the writes and keeps the index and the active buffer.
* Writing 1 while the enable is 0 sets the index to 0 and keeps the active buffer.
  Writing 1 while it is already 1 changes nothing.
* The capture buffers are neither reset nor swept. An entry that has not been written reads an undefined value.

While ``CAPTURE_CTRL[1]`` is 1, the capture runs as a single capture.
In the cycle in which it writes entry 255 of a buffer, it clears ``CAPTURE_CTRL[0]`` as well, so it stops once the buffer in progress is complete.
The index then reads 0, the active buffer has toggled and the completed count has incremented, as after any entry 255.
No entry is written after the stop, and both buffers keep their contents until the capture is enabled again.
A later write of 1 to ``CAPTURE_CTRL[0]`` restarts the capture at index 0 of the buffer that the completion made active, so successive single captures fill the two buffers in turn.
With ``CAPTURE_CTRL[1]`` at 0 the capture behaves exactly as in release 1.1.

Software that waits for a single capture polls ``STATUS[2]`` or ``CAPTURE_CTRL[0]`` until it reads 0, and then reads the buffer that is not active.
A core reset clears ``CAPTURE_CTRL``, the index, the active buffer and the completed count at the second core edge after ``core_rst_n`` falls, or the third where its synchronizer resolves late in silicon, and this ends a single capture.
Both buffers keep their contents, the entry being written included.

Grow-damp measurement (from release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grow-damp measurement switches the feedback off for N dealt turns and records one bunch while it grows and then while the feedback damps it.
Software writes N to ``GROW_TURNS``, sets ``CAPTURE_BUNCH`` and the fill mask, and starts the capture with ``CAPTURE_CTRL[2]`` = 1 in the same write (0x5, or 0x7 with single capture), while ``CAPTURE_CTRL[0]`` is 0.

* The write arms the capture, which records nothing until the open-loop phase starts.
* The phase starts at the next dealt turn marker. From the kick word that carries that marker, every kick of every bunch is sent as 0 for N dealt turns (N markers), and then the fill mask applies again.
* The capture records from the marker word on, so entries 0 to N-1 hold the chosen bunch's open-loop turns (kick 0) and entries N to 255 the damping; the word of that bunch already on its way at the start is not recorded.
* ``STATUS[3]`` is 1 from the start write until the phase ends, the wait for the marker included. With N = 0 it falls at the marker, no kick is sent as 0, and the capture records from the marker word on.
* N is taken at the marker that starts the phase. A write of ``GROW_TURNS`` during the phase does not change it, and the next start uses the new value; a write during the wait for the marker is used by the phase that starts at it.
* The phase ends, and the fill mask applies from the next kick word, when ``CAPTURE_CTRL[0]`` is cleared, when a single capture stops, at a core reset and at a flush.
* A start that has not yet reached the capture stays armed through a flush, and ``STATUS[3]`` stays 1.
  The phase and the capture then begin at the first marker dealt after the flush, so entry 0 is still an open-loop turn, and N is taken at that marker.
  A flush after the capture has taken the start ends the phase, and the capture goes on recording.
* A cleared enable during the wait for the marker ends the wait. The capture then records nothing until the next start, and ``STATUS[3]`` reads 0.

Software that waits for the phase polls ``STATUS[3]`` until it reads 0, and for the buffer polls ``CAPTURE_STATUS`` or, with single capture, ``STATUS[2]``.
A single grow-damp capture completes across a flush, so ``STATUS[2]`` and ``CAPTURE_CTRL[0]`` fall once its buffer is full.
With ``CAPTURE_CTRL[2]`` = 0 the capture and the kick stream behave exactly as in release 1.4, apart from the core edges at which a flush and a core reset act on them (Antares-BBF specification, section "Resets").


Requests that meet
------------------

The register port performs one access at a time, and two register accesses do not meet each other.
They meet the stream, the refresh and the resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Register write to ``GAIN`` word n in the cycle the state path reads gain n
     - The write is forwarded, and the state path reads the new word.
   * - Register write to ``GAIN`` or ``COV`` word n while refresh runs
     - A refresh of bunch n that is in flight, or tapped later, can overwrite it.
       To load fixed gains or covariances, write ``GAIN_FREEZE`` = 1 first.
       After that write is acknowledged no refresh writes until ``GAIN_FREEZE`` is cleared.
   * - Register read of ``GAIN`` or ``COV`` word n while refresh runs
     - Returns the word before or after a refresh of bunch n, order free.
   * - Register write to ``STATE`` word n while the lane streams
     - The state path writes word n back 7 cycles after reading it.
       A register write that lands in between is overwritten, and one that lands before the read is used.
       Order free unless streaming is stopped.
   * - Register write to ``KPARAM`` word n while the lane streams
     - Each sample of bunch n uses the old or the new word, order free.
       A tap takes r from the word that its sample read.
   * - ``COEF_A``, ``COEF_B`` or ``PROCESS_NOISE`` written while the lane streams
     - Each sample uses the old or the new a and b, and each refresh the old or the new a, b and q, taken at its start. Order free.
   * - ``GAIN_FREEZE`` written while the lane streams
     - Writing 1 stops new taps at once, and the acknowledge waits until the refresh in flight and the queued taps are done.
       Writing 0 lets taps resume.
       The tap phase advances while frozen, and the taps resume in the same pattern as without a freeze.
   * - ``TURN_LANE`` written while streaming
     - Taken at the next expected marker.
       If it differs from the value in use, that marker word and the following 103 words are dropped and counted in ``DROP_COUNT`` but not in ``MARKER_ERRORS``, ``STATUS[1]`` is 0 meanwhile, and dealing resumes with the new L at the next marker if it arrives as expected.
       Writing back the value in use before the marker changes nothing.
   * - ``FILL_MASK`` word written while streaming
     - The 32 bits change in one cycle, and each kick word uses the old or the new mask word, order free.
   * - ``CAPTURE_BUNCH`` written while the capture runs
     - Later entries record the new bunch, and the index goes on.
       The entry of the word in flight can hold either bunch.
   * - Write to ``DROP_COUNT`` or ``MARKER_ERRORS`` in a cycle with a new drop or event
     - The counter restarts from that cycle's drop or event (it reads 1).
   * - Write to ``CAPTURE_CTRL`` in the cycle in which a single capture writes entry 255
     - The write takes precedence over the stop.
       Entry 255 is written, the active buffer toggles and the completed count increments, and then the written bit 0 stands.
       Bit 0 written as 1 keeps the capture running without a restart, and it goes on at index 0 of the buffer that the completion made active.
       Bit 0 written as 0 stops it.
       Bit 1 takes the written value in both cases.
       A write one cycle earlier lands before the stop, so a single capture that it leaves on still stops after entry 255.
   * - Grow-damp start write (``CAPTURE_CTRL`` = 0x5) and the dealt turn marker
     - The phase starts at the first marker word that reaches the merge's mask stage two or more core cycles after the cycle in which the core performs the write.
       A write one cycle later than that takes the next marker, a turn later. Either way the first open-loop turn and capture entry 0 belong to the same marker.
       A flush that comes before the capture has taken the start moves both to the first marker dealt after the flush.
   * - Grow-damp start write and a word of the captured bunch on its way
     - The word is not recorded, whether it is before or after the write, unless it is at or after the marker that starts the phase; entry 0 is the bunch's first open-loop turn.
   * - ``GROW_TURNS`` written during the phase
     - The running phase keeps its N; the next start uses the new value. A write between the start and its marker is used by that phase.
   * - ``FILL_MASK`` word written during the phase
     - No kick changes during the phase; after it, each kick word uses the old or the new mask word, order free.
   * - ``TURN_LANE`` changed during the phase
     - The words dropped around the moved marker are not dealt and do not count; the phase counts dealt markers, so it lasts N dealt turns and may span more turns of the beam.
   * - Capture buffer swap during the phase
     - The capture goes on into the other buffer as after any entry 255; with N < 256 the open-loop entries of one start lie in one buffer.
   * - ``CAPTURE_CTRL[0]`` cleared during the phase or the wait
     - The phase ends: the next word that enters the mask stage takes the fill mask, and ``STATUS[3]`` reads 0. During the wait the capture records nothing until the next start.
   * - Single capture stopping during the phase
     - The stop clears ``CAPTURE_CTRL[0]`` when entry 255 is written, and the phase ends with it.
       The words that enter the mask stage up to three core cycles after the word that completes the buffer are still sent as 0.
   * - Core reset during the phase or the wait
     - The phase and ``GROW_TURNS`` clear when the reset asserts, and ``CAPTURE_CTRL`` and the capture at the later core edge given under Capture.
       The fill mask resets to 0 too.
   * - Flush (sample reset) during the phase or the wait
     - The phase ends at the core edge at which the flush asserts, the kicks of the flushed words are discarded, and the next dealt word takes the fill mask.
       A start that the capture has not yet taken stays armed, and the phase, with N taken afresh, and the capture begin at the first marker dealt after the flush.
   * - Register reset during the phase or the wait
     - Not affected: the phase and the wait go on. A start write that the reset interrupts and the master performs again finds ``CAPTURE_CTRL[0]`` at 1 and is no new start.
   * - Core reset during a single capture
     - The capture ends at the later core edge given under Capture, whichever entry it had reached.
       The entry of a word whose kick FIFO write came before the reset asserted is still written, and no later word writes one.
       ``CAPTURE_CTRL`` and ``CAPTURE_STATUS`` read 0 from the first access after release, and the next capture starts at index 0 of buffer 0.
       Both buffers keep their contents, the entries of the interrupted fill included.
   * - Capture buffer swap against a register read of the buffer being filled
     - Each read is served in a cycle without a capture write to that buffer, and returns, for each entry, the data of the current or of the previous fill, order free.
       The completed buffer does not change until the next swap, 256 dealt turns later.
   * - Lane-window or broadcast access during the clear sweep
     - Held without acknowledge until all four lanes are ready (``STATUS[0]`` = 1), then performed. This holds for reads too.
       Top registers are served during the sweep.
   * - Broadcast write and lane reads
     - The broadcast is acknowledged only once all four lanes have acknowledged, so a lane read issued after it returns the new value in each lane.
       A broadcast read returns 0 and touches no lane.
   * - Accesses to two lanes' windows
     - Independent.
       An access to one lane's window does not reach another lane.
   * - Access across a core reset
     - Not acknowledged while the core is in reset.
       The register-side handshake is cleared, but the latched access is kept.
       An access whose acknowledge had not reached ``reg_ack`` when the reset asserted is performed again after release, because ``reg_req`` is still high.
       A lane-window or broadcast access is performed after the clear sweep.
       An access acknowledged before the reset is complete, and the reset then returns its register to the reset value.
       ``reg_rdata`` keeps its value, which is that of the last access whose ``reg_ack`` rose, seen or cleared unseen; a reset within the setup or hold time of the edge that loads it can leave any value (see Register port).
   * - Access across a sample reset
     - Not affected.
       Registers, counters and lane memories keep their values.
   * - Access across a register reset
     - The handshake is cleared and ``reg_ack`` falls.
       An access that the core has already started completes with the latched values and is not acknowledged.
       A request that is high after release starts a new access once the old one is over. A write can then be performed twice, with the same effect as once, except a clear of ``DROP_COUNT`` or ``MARKER_ERRORS``, which loses the events counted between the two.
       ``reg_rdata`` keeps its value, which is that of the last access whose ``reg_ack`` rose, seen or cleared unseen; a reset within the setup or hold time of the edge that loads it can leave any value (see Register port).
       A request is latched from the third ``reg_clk`` edge after ``reg_rst_n`` rises, once the handshake reset synchronizer has released.
