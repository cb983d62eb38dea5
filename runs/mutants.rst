=================
First mutant draw
=================

The first draw ran once every bench run passed on the RTL and on the RTL as Yosys reads it (commit 8d0b67e, ``signoff run signoff/pipewort.toml --only lock,design,bench,mutants``, 406 s for the mutants on 12 cores)::

  OPEN  mutants      1 of 2 items passed, 406 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
  control: 70 % (at least 70), 14 of 20 caught

Before that draw could run, the Yosys reading of the RTL failed the search run. Yosys wrote variable part-select writes of SRAM bit masks (sample buffer, deinterleaver, Viterbi) as selects at negative offsets, which evaluate to the low nibble only, so a fill kept one sample in sixteen. The masks are now shifts (commits 954b3ab and 339bb55). A synthesised netlist would have carried the same fault.

Survivors over all modules:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - test that should catch it (reasoned from the change, not yet tried)
   * - ``message_page.sv`` line 198
     - saturation constant of ``bad_count``
     - more than 127 bad pages on a channel
   * - ``spi.sv`` line 165
     - ``late`` stuck at 0
     - a read word acknowledged after its deadline
   * - ``track_correlator.sv`` line 90
     - sample value table bit
     - a check of the dump sums against the model on a channel other than the ones compared
   * - ``regs_bridge.sv`` line 81
     - write data bit 23 inverted
     - a register written and read back with bit 23 set
   * - ``loop.sv`` line 458
     - CS25 position bit 0
     - a check of the CS25 position field after page sync is lost
   * - ``message_subframe.sv`` line 69
     - buffer advance of channel 4
     - 15 pages on channel 4
   * - ``message_viterbi.sv`` line 60
     - scan counter bit
     - not analysed yet
   * - ``track_code.sv`` line 101
     - code chip word bit stuck at 1
     - a code whose word has that bit at 0 on channel 0
   * - ``sync_2ff.sv`` line 19
     - FIFO pointer synchroniser reset stuck inactive
     - a reset check of the synchroniser's contents
   * - ``pipewort_core.sv`` line 703
     - ``test_bist_fail`` stuck at 0
     - a failing BIST run, which the top-level bench cannot cause because it cannot reach a macro (the directed fault bench ``make test-mbist-faults`` does cover the fail path of ``u_mbist``)

The next round adds those tests to the bench. The design is not changed to remove a survivor.
