SPI target, registers and memory BIST
=====================================

The host reaches the chip through the SPI target (``u_spi``), which runs on
``spi_sck`` and hands every 32-bit word to the register unit (``u_regs``) on
the core clock by a level request and acknowledge. The register unit holds
the configuration, serves the status registers and the memory windows, drives
the test access paths and the root clock gate enables. The BIST engine
(``u_mbist``) tests the nine macros. The frame, the register map and the
behaviour seen at the pins are given in the interface specification, and this
section describes how the three units produce it.

SPI target
----------

The target counts the rising edges of a frame in ``count``, which runs from 0
to 63 and then wraps to 32, so that every later data word repeats the same
32 counts. The edge with ``count`` = c samples frame bit c.

.. list-table::
   :header-rows: 1

   * - ``count``
     - write frame
     - read frame
   * - 7
     - command decoded into ``active`` and ``write``
     - same
   * - 23
     - address loaded into ``word_addr``
     - address loaded, request for word 0 raised
   * - 31, 63
     - none
     - load edge: the acknowledged word (or 0) goes into ``shift`` and ``miso``, ``word_addr`` steps on
   * - 55
     - word complete: ``wdata`` and ``addr`` loaded and the request raised, ``word_addr`` steps on
     - none

``spi_cs_n`` resets the target asynchronously and is released without a
synchroniser, because ``spi_sck`` runs only inside a frame. Scan mode holds
that reset inactive. To keep the reset's fan-out and the recovery path at the
first edge small, only the control flops are reset: ``count``, ``active``,
``req``, ``fetch``, ``late``, ``miso``, ``miso_oe`` and the two flops of the
acknowledge synchroniser (14 in all). The request fields ``write``, ``addr``
and ``wdata`` have no reset and keep their values after the frame ends,
because the core copies them up to three core cycles after it sees the
request, which may be after ``spi_cs_n`` has risen.

The target raises a request only while its synchronised acknowledge is low,
and lowers it when the acknowledge is seen high, so the handshake has four
phases. A write word whose request cannot be raised because the previous one
is still open is dropped. For reads the target keeps the request high until
the load edge, so that the core holds ``rdata`` stable while it is shifted in.
The next word is then requested as soon as the acknowledge has fallen, about
three edges later, and has 27 periods to arrive. A request that is still open
at its load edge is marked ``late``: the host gets 0 for that word, and the
data is dropped when it arrives. ``word_addr`` steps on at every load edge,
so the next request keeps the burst aligned with its addresses.

Core side of the bridge
-----------------------

``regs_bridge`` synchronises ``req`` with ``sync_2ff``. It takes a request
only after it has seen ``req`` low (``armed``), so that a request that is high
when the core reset ends, or one that it has already served, is not taken
again. In the cycle it takes a request it copies ``write``, ``addr`` and
``wdata`` and raises ``busy``. The register unit carries out the access from
that copy and pulses ``done`` with the read data. The bridge then raises
``ack`` with ``rdata`` held until ``req`` falls.

If ``req`` falls while the access is in progress, because ``spi_cs_n`` ended
the frame, the access is still completed, but ``ack`` is not raised and the
bridge is armed again. A request of the next frame is then taken as soon as
the current access is done.

A register access raises ``ack`` on the fifth core clock edge after ``req``
rises: two synchroniser edges, the copy, the registered decode and the
acknowledge register, with the register access in the last cycle. A window access adds the
request register and the owning unit's latency, from the request to the
acknowledge that the register unit sees: two to three cycles for the subframe
window, five for the sample window (more while a fill or replay uses the
buffer), six for the grid window (more while a dump word is added) and the
arbitration wait plus three cycles for the code window. The grid and sample
windows include the registers at both ends of their path across the die.

Register unit
-------------

Every access is decoded from the bridge's copy in its first cycle, and the
hits and the refusal are registered, so the access executes from its second
cycle. This keeps the address compare and the refusal logic off the paths into
the register write enables. The access is refused when the address is unmapped, when it writes a read-only register or
window, when the owning unit's ``RESET`` bit is set, or when it reaches a
memory window in BIST mode. A refused write sets ``spi_error``. A refused read
returns 0 without setting it, because the target always prefetches one word
beyond the last word of a read frame and that word may lie outside the map.

A window access raises the unit's ``*_mem_req`` with ``mem_write``,
``mem_addr`` and ``mem_wdata`` taken straight from the bridge's copy.
``mem_addr`` is the bridge's address bits 11:0, which is the word offset
inside every window. The request is held until the unit's ``mem_ack`` and
dropped at that edge. For the grid and subframe windows, whose units sit
behind clock gates, the gate is held open for one more edge after the
acknowledge so that the unit can lower ``mem_ack``.

A write to a test dump block while a test dump is pending, or to a test symbol
register while a test symbol is pending, waits in the execute cycle until the
pending transfer is taken. The loop unit takes a dump about 100 cycles after
it is raised when no other channel is pending, so the wait is far shorter than
the 25 ``spi_sck`` periods that the next word of a burst allows. A test dump is taken when ``test_dump_taken``
pulses, and ``test_dump_valid`` falls in the next cycle. A test symbol is
taken at an edge where ``test_symbol_valid`` and ``test_symbol_ready`` are
both high. A pending test symbol of channel n is cancelled by
``message_clear`` or ``message_channel_clear[n]`` and, from release 1.1, by a
``loop_sync_lost`` pulse with the loop unit's ``symbol_channel`` = n, since
that pulse clears the channel's message state as its reset does. From release
1.1 a pending symbol of channel 6 or 7 is cancelled by ``message_clear``
alone.

Status, events and window answers from the acquisition band (``acq_busy``,
``acq_done``, ``acq_passes_done``, ``acq_peak_value``, ``acq_peak_phase``,
``acq_fetch_pending``, ``sample_count``, ``fill_overrun`` and the grid's and
sample buffer's ``mem_ack`` and ``mem_rdata``) are registered on arrival, so
the register unit acts on them one cycle after the band does. The
acquisition section lists these crossings.

Events from the units (``acq_done``, ``ack_match``, ``page_ok``,
``page_crc_fail``, ``loop_sync_gained``, ``loop_sync_lost``, ``fill_overrun``,
``bist_done``) set their ``IRQ_STATUS`` bits on a rising edge. A pulse from a
unit whose clock gate closes behind it can stay high until the gate opens
again, and edge detection counts it once. ``ack_channel`` is captured in the
cycle in which ``ack_match`` rises.

``host_irq``, ``host_ack``, ``bist_done_out`` and ``bist_fail_out`` are
registers. ``sample_reset`` is ``RESET`` bit 0 gated off in scan mode, because
that bit is a scan flop and would otherwise reset the sample domain while the
chains shift.

Clock gate enables
------------------

Each enable is an OR of register outputs, so the latch in the gate sees a
clean value. The unit outputs that take part (``acq_busy``,
``acq_fetch_pending``, ``acq_grid_pending``, ``acq_peak_busy``,
``dump_valid``, ``track_busy``, ``loop_busy``, ``symbol_valid``,
``message_busy``, ``bist_running``) must be register outputs in their units,
or an OR of registers (``track_busy``). ``bist_mode`` is registered in the
register unit before it forces the gates open, and the four ``acq_`` outputs
take part through their input registers.

.. list-table::
   :header-rows: 1

   * - enable
     - gate
     - terms, each ORed with registered ``bist_mode``
   * - 0
     - acquisition and grid
     - ``acq_busy``, ``acq_fetch_pending``, ``acq_grid_pending``, ``acq_peak_busy``, the start pulse and its two-cycle tail, ``acq_clear`` and its one-cycle tail, a grid window request and its tail, ``bist_running``
   * - 1 + n
     - channel n
     - ``track_enable[n]``, ``track_clear[n]``, ``dump_valid[n]``, ``track_busy[n]``
   * - 7
     - loop unit
     - ``loop_busy``, any ``dump_valid``, any ``test_dump_valid``, ``loop_clear``, any ``track_clear``
   * - 8
     - message unit
     - ``message_busy``, ``symbol_valid``, ``test_symbol_valid``, ``message_clear``, any ``message_channel_clear``, a subframe window request and its tail
   * - 9
     - BIST engine
     - ``bist_running``

A pulse register such as the start or a channel's load rises in the same
cycle as the enable term that covers it, so the unit's next edge passes the
gate and sees the pulse. A synchronous clear opens its gate in the cycle the
bit is set and clears on the next edge, which the 8-cycle minimum of every
``RESET`` bit covers.

The acquisition band registers the start and the clear on arrival, and its
``busy`` reaches the register unit a cycle late, so the start is held in
enable 0 for two more edges, until that ``busy`` takes over, and the clear
for one more edge, so that the band sees it fall. The clear then acts from the
second edge after the bit is set. ``acq_fetch_pending`` keeps the gate open
until a code word in flight has reached the engine, for example after an
abort. After an abort ``acq_grid_pending`` also keeps it open until a word that
the grid has taken is written, and ``acq_peak_busy`` until a peak scan in
progress has ended. ``bist_running`` keeps it open until the band's BIST
registers have seen ``bist_en`` fall when BIST mode is left during a run.

``track_busy[n]`` is high while channel n saw ``enable`` high at its last edge
or has a code request or its word in flight, so a channel's gate closes only
after the channel has gone idle with no fetch open.

Register bank gates
~~~~~~~~~~~~~~~~~~~

The configuration registers change only when the host writes them, so the
register unit clocks them in banks, each behind its own gate, and their clock
pins stay still in idle. A bank holds words that the host writes together, and
its gate drives only the bank's flops. These gates stand in the register unit
and in the sample buffer, not in the table above, and every one of them is
forced open in scan mode (test enable) and in BIST mode (registered
``bist_mode``) as the root gates are.

The decode stage registers a bank's write hit (``bank_write``) in the same edge
as the access decode. The bank's gate is therefore open from the execute cycle
to the end of the access and passes the edge that takes the data, so a write
takes effect in the same cycle as on an ungated clock. A write that waits for a
pending test dump keeps its bank's gate open while it waits. The flops keep
their write enables, so an edge that passes without a write to their own word
leaves them unchanged.

The bank gates are also open while the core reset is asserted
(``out_of_reset`` low), so the banks see clock edges in reset as they did on
the ungated clock. A simulator applies an asynchronous reset only at an edge
of the reset or the clock, so a simulation that starts with the reset already
low, or a netlist simulation from a random state, would otherwise leave the
banks unreset, ``ACK_CODE`` at 0 instead of 1 among them.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - open while, besides BIST mode
   * - ``g_bank_gate[0]``
     - ``RESET``, ``IRQ_MASK``
     - 18
     - a write to the bank, core reset
   * - ``g_bank_gate[1]``
     - ``BEACON_ID_LO``, ``BEACON_ID_HI``, ``ACK_CODE``
     - 64
     - same
   * - ``g_bank_gate[2]``
     - ``ACQ_CTRL`` (fills), ``ACQ_SAT``, ``ACQ_CARRIER``
     - 39
     - same
   * - ``g_bank_gate[3]``
     - ``ACQ_CODE_START``, ``ACQ_FIRST_PASS``, ``ACQ_PASS_COUNT``, ``ACQ_SHIFT``
     - 34
     - same
   * - ``g_bank_gate[4]``
     - ``FILL_INTERVAL``, ``FILL_DRIFT``
     - 24
     - same
   * - ``g_bank_gate[5]``
     - ``LOOP_GAINS``
     - 32
     - same
   * - ``g_bank_gate[6 + k]``, k = 0 to 3
     - ``DUMP_VALUE`` 3k to 3k + 2
     - 57 each
     - same
   * - ``g_bank_gate[10 + 2n]``, n = 0 to 5
     - ``CH_CTRL`` and ``CH_CARRIER_INIT`` of channel n
     - 37 each
     - same
   * - ``g_bank_gate[11 + 2n]``, n = 0 to 5
     - ``CH_CODE_STEP_INIT`` and ``CH_CODE_PHASE_INIT`` of channel n
     - 48 each
     - same
   * - ``u_gate_window``
     - input registers of the sample and grid windows' read data
     - 64
     - ``sample_mem_req`` or ``grid_mem_req``
   * - ``u_bridge.u_gate_copy``
     - the bridge's copy (``write``, ``addr``, ``wdata``) and ``spi_rdata``
     - 81
     - synchronised ``req``, ``busy``
   * - ``u_sample_buffer.u_gate_bist``
     - ``bist_rdata0``, ``bist_rdata1``
     - 128
     - BIST mode only, registered at the band edge

A window's read data is taken in the edge that also registers its
acknowledge, while the request is still high. The bridge takes its copy while
the synchronised request is high and the read data while ``busy`` is high.

Registers that hardware also changes, and pulses that must fall one edge after
the write, stay on the ungated core clock: ``STATUS``, ``IRQ_STATUS``,
``ACK_STATUS``, the start, abort and load pulses, the test dump and symbol
requests, the test symbol fields (8 flops), the decode stage, the window
requests and the band's status inputs.

Memory BIST
-----------

The engine runs March C- on all nine macros through their BIST ports:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

One operation is issued every cycle, so the 512-word macros take 10 x 512 =
5,120 cycles. The background bit ``bist_data`` is written to every column. The
256-word survivor memory (VS) runs on the ``bist_short_*`` set, which copies
the operations whose address has bit 8 clear. It therefore sees its 256 words
in the same element order, and no extra cycles are needed.

The engine drives two copies of the bus. The band bus (``band_bist_*``) goes
to the sample buffer and the grid, which register it at the band edge and
return the read data of SB0, SB1, SG0 and SG1 through another register. The
other five macros get the bus (``bist_*``) two cycles later from two
alignment stages in the engine and return their read data without a
register. The band's macros see an operation one cycle after the band bus
carries it and the others two cycles after, and the register on the band's
read data makes up the difference, so every read word reaches the comparators
in the same cycle.

.. list-table:: BIST ring stages
   :header-rows: 1

   * - signal group
     - stages
     - where
   * - band bus to SB0, SB1, SG0, SG1
     - 1
     - band edge register in ``u_sample_buffer`` and in ``u_grid``
   * - read data of SB0, SB1, SG0, SG1
     - 1
     - band edge register in ``u_sample_buffer`` and in ``u_grid``
   * - bus to CM0, CM1, SF, DI, VS
     - 2
     - alignment stages in ``u_mbist``
   * - read data of CM0, CM1, SF, DI, VS
     - 0
     - straight from the wrappers

A run starts at a rising edge of the synchronised ``test_bist_start`` while
``bist_mode`` is high. ``band_bist_en`` rises on that edge with both memory
enables low, and the first operation is on the band bus one cycle later.
After the last operation the memory enables fall, and ``band_bist_en`` falls
four edges after the last operation was launched. Two edges later, when the
delayed ``bist_en`` has fallen and the last read has been compared,
``running`` falls and ``done`` and the final ``fail`` are set. A run is thus
5,126 cycles from the edge that sees the start. If ``bist_mode`` falls during a
run, the engine stops issuing, releases ``bist_en`` the same way and leaves
``done`` low.

A read on the delayed bus in cycle t is captured by the wrappers and compared
in cycle t+2, which is cycle t+4 of the band bus. The comparators are
registered in cycle t+3, and the sticky results are updated in cycle t+4. The
code memory and the message unit must therefore pass the ``bist_*`` signals to
their wrappers and return the wrappers' ``dout`` on their ``bist_rdata*``
ports without any register, and the sample buffer and the grid must register
each way exactly once.

We check the seven 512x64 macros by comparison, as in the comparison-based
output response analysers of "Built-In Self-Test of Configurable Cores in
SoCs Using Embedded Processor Dynamic Reconfiguration" (section "Dynamic
Reconfiguration Sequence"), where identical blocks under test driven by one
pattern generator are compared with each other. Each read word is compared
with the word of its neighbour in the ring SB0, SB1, SG1, SG0, SF, CM1, CM0,
which is their floorplan order, and CM0 closes the ring to SB0. A comparison
alone passes a fault that every macro shares, and a fault in the pattern
generator, which is the fault-free assumption that "Mixed PLB and Interconnect
BIST for FPGAs Without Fault-Free Assumptions" warns against (section
"Fallacy of Fault-Free Assumptions"). SB0 is therefore also compared with the
expected word, and DI and VS are compared with expected data only.

``fail`` is the sticky OR of the seven ring comparators and the three
expected-data comparators, so two neighbours with the same fault, which agree
with each other, still fail against their other neighbours. A 512x64 macro is
set in ``fail_map`` when both of its ring comparators fail on the same read,
and DI and VS when their comparators fail. The map is a diagnosis only, and
``fail`` is the result.

Test
----

``tests/mbist_fault_tb.sv`` runs the engine on the nine wrappers with the
kit's behavioural SRAM models, with the band edge registers in front of SB0,
SB1, SG0 and SG1, and forces stuck-at bits on the wrappers' read data. It checks a fault-free run, one faulty macro (located), two neighbouring
macros with the same stuck bit (fail without a location), a stuck bit shared by
all seven (fail), a fault in DI and in VS, and that ``bist_en`` changes only
while both memory enables are low.

Ports
-----

``u_spi`` runs on ``spi_sck`` and is reset by ``spi_cs_n``. ``u_regs`` and
``u_mbist`` run on the core clock (``u_mbist`` behind its gate) and reset with
the core reset.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - width
     - meaning
   * - ``spi``
     - ``sck``, ``cs_n``, ``mosi``
     - in
     - 1
     - SPI pins
   * - ``spi``
     - ``miso``, ``miso_oe``
     - out
     - 1
     - read data and its pad enable, both registers
   * - ``spi``
     - ``scan_mode``
     - in
     - 1
     - holds the ``cs_n`` reset inactive
   * - ``spi``
     - ``req``
     - out
     - 1
     - request, a register
   * - ``spi``
     - ``write``, ``addr``, ``wdata``
     - out
     - 1, 16, 32
     - request fields, stable while ``req`` is high and after the frame
   * - ``spi``
     - ``ack``, ``rdata``
     - in
     - 1, 32
     - acknowledge, and read data stable while ``ack`` is high
   * - ``regs``
     - ``spi_*``
     - in/out
     - as above
     - core side of the bridge
   * - ``regs``
     - ``gate_enable``
     - out
     - 10
     - root clock gate enables
   * - ``regs``
     - ``sample_reset``, ``acq_clear``, ``track_clear``, ``loop_clear``, ``message_clear``, ``message_channel_clear``
     - out
     - 1, 1, 6, 1, 1, 6
     - ``RESET`` bits
   * - ``regs``
     - ``acq_*``, ``fill_*``, ``track_*``, ``loop_gains``, ``loop_closed``, ``beacon_id``, ``ack_code``
     - out
     - various
     - configuration registers and pulses
   * - ``regs``
     - status and event inputs
     - in
     - various
     - unit status read over SPI, events into ``IRQ_STATUS``
   * - ``regs``
     - ``test_dump_*``, ``test_symbol_*``
     - out/in
     - various
     - test access, valid held until taken
   * - ``regs``
     - ``mem_write``, ``mem_addr``, ``mem_wdata``, ``*_mem_req``, ``*_mem_ack``, ``*_mem_rdata``
     - out/in
     - 1, 12, 32, 1, 1, 32
     - memory windows
   * - ``regs``
     - ``host_irq``, ``host_ack``, ``bist_done_out``, ``bist_fail_out``
     - out
     - 1
     - output registers
   * - ``mbist``
     - ``bist_mode``, ``start``
     - in
     - 1
     - mode and synchronised start
   * - ``mbist``
     - ``running``, ``done``, ``fail``, ``fail_map``
     - out
     - 1, 1, 1, 9
     - result registers, map in the order SB0, SB1, SG0, SG1, CM0, CM1, SF, DI, VS
   * - ``mbist``
     - ``band_bist_en``, ``band_bist_men``, ``band_bist_wen``, ``band_bist_ren``, ``band_bist_addr``, ``band_bist_data``
     - out
     - 1, 1, 1, 1, 9, 1
     - band BIST bus of SB0, SB1, SG0, SG1, registers
   * - ``mbist``
     - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``
     - out
     - 1, 1, 1, 1, 9, 1
     - BIST bus of CM0, CM1, SF, DI, two cycles after the band bus, registers
   * - ``mbist``
     - ``bist_short_*``
     - out
     - 1, 1, 1, 8, 1
     - BIST bus of VS, timed as ``bist_*``
   * - ``mbist``
     - ``rdata_*``
     - in
     - 64 or 32
     - wrapper read data of each macro
