======================
Real-signal regression
======================

The regression takes the RTL of ``pipewort_chip`` from 2-bit front-end samples to ``host_ack``, driving only the pins as a host would: code loads, searches, channel starts, interrupts and register polls over SPI at 10 MHz. We ran it over the whole stream with the RTL of commit cfcf6b9, in Verilator 5.046 on one thread, together with its bad-input run on a second thread. An earlier pair of runs on the RTL of commit d374c53 gave the same figures and events (see the bench faults below).

What was run
============

::

  make regress-signal      # model/regress_signal.py, 61 s
  make regress             # builds build/regress/obj/Vregress_tb (24 s) and runs it
  make regress-bad         # same stream, wrong identifier programmed

The generator writes ``plan.hex`` (signal parameters, expected page data and the code-memory image) and ``samples.bin`` into ``build/regress``. Neither is committed.

Signal
======

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - samples
     - 2-bit I and Q at 16.368 Msps, 186,483,408 samples (11.393 s), quantised with the magnitude threshold at one noise sigma
   * - noise
     - white Gaussian, one per component and sample
   * - C/N0
     - 45 dB-Hz per satellite for E1-B and E1-C together (42 dB-Hz each)
   * - primary codes
     - the reference model's seeded pseudo-random codes of 4,092 chips (seed 20270105), as in every bench run; the Galileo codes are not used
   * - E1-B
     - I/NAV nominal pages with random word data, sync pattern, interleaving, rate 1/2 coding and CRC-24Q, one symbol per 4 ms epoch
   * - E1-C
     - pilot with the CS25 secondary code
   * - start
     - system time 0.95 s at the first sample
   * - messages
     - short RLMs in the SAR fields of pages 2 to 5 (system time 4 s to 12 s), earlier pages with the start bit clear

.. list-table::
   :header-rows: 1

   * - satellite
     - channel
     - message
     - path delay
     - Doppler
     - Doppler rate
     - host's Doppler error
   * - 2
     - 5
     - identifier of another beacon (bit 0 inverted)
     - 78.43 ms
     - +2,310 Hz
     - -0.35 Hz/s
     - +35 Hz
   * - 6
     - 0
     - this beacon, message code 0x9
     - 82.71 ms
     - -1,440 Hz
     - +0.21 Hz/s
     - -25 Hz
   * - 5
     - 2
     - this beacon, acknowledgment code 0xC
     - 86.88 ms
     - +820 Hz
     - -0.12 Hz/s
     - +45 Hz
   * - 1
     - 3
     - this beacon, acknowledgment code 0xC
     - 93.17 ms
     - -3,120 Hz
     - +0.48 Hz/s
     - -40 Hz

The generator draws the page data of a satellite again until no false sync pattern lies in the 200 symbols before the planned page sync (satellite 5 needed six redraws), because a false pattern there delays page sync by a half-page and the stream would end before the fourth message page.

Host procedure
==============

* Load both codes of the four satellites, the beacon identifier, ``ACK_CODE`` 0xC and ``LOOP_GAINS`` 0x0006_2CA4.
* For each satellite run four searches in the one Doppler bin at the host's estimate, with code starts 0 and 8,184 for the two halves of the code and 1 and 8,185 for the grid a quarter chip on. Each search has four fills 7 epochs apart with the fill drift of the estimate. The highest peak gives the epoch.
* Start the channel at that epoch with the estimated Doppler and the loop closed, then search for the next satellite. The host polls the started channels every 20 ms meanwhile.
* After the last start, serve ``host_irq`` and poll loop and message status every 20 ms until every message is complete. Clear ``ACK_STATUS`` after each acknowledgment.

Checks and results
==================

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - search epoch against the true code delay
     - 1.5 samples
     - 0.20 to 0.82 samples (satellite 2: 1,757 against 1,756.24)
   * - lock after the channel start
     - 0.2 s
     - 80 to 100 ms (20 ms polls)
   * - CS25 sync after the channel start
     - 0.5 s
     - 147 to 192 ms
   * - prompt position at page sync against the true delay
     - 2 quarter chips
     - 0.09 to 0.47 quarter chips
   * - page sync, no ``sync_lost``, ``page_crc_fail`` or ``fill_overrun``
     - every channel
     - page sync at 2.173 s (channel 0) and 3.168 to 3.183 s, no bad event
   * - good pages, bad pages, subframe words against the page data
     - 4 good, 0 bad
     - 4 good, 0 bad, 64 words equal
   * - ``matched`` and ``ACK_STATUS`` per message
     - as the table above
     - channels 2 and 3 acknowledged (``ACK_STATUS`` 0x21 and 0x31), channels 0 and 5 not
   * - ``host_ack`` rises, and falls after the clear
     - once per acknowledgment
     - 2 rises for 2 acknowledgments
   * - channel status at the end
     - running, no overrun, code-late or dropped epoch
     - all four clean

The run's last lines::

  11.128 s channel 5 (another beacon) message complete: status 00040004, ACK_STATUS 00000000, host_ack 0
  11.133 s channel 0 (another message code) message complete: status 01040004, ACK_STATUS 00000000, host_ack 0
  11.137 s channel 2 (this beacon) message complete: status 01040004, ACK_STATUS 00000021, host_ack 1
  11.143 s channel 3 (this beacon) message complete: status 01040004, ACK_STATUS 00000031, host_ack 1
  FIGURE regress_signal_seconds 11.143
  FIGURE regress_core_cycles 1309434155
  REGRESS PASS

The run simulated 11.143 s of signal, 1,309,434,155 core cycles, in 2,322 s of wall time (4.8 ms of signal a second) on a shared machine. Generation (61 s) and the build (24 s) come on top. The bad-input run programs the identifier of satellite 2's message. It failed as it must, with 11 failed checks and exit status 1 after 2,408 s::

  REGRESS FAIL 11128.384 ms: channel 5: another beacon's identifier matched
  REGRESS FAIL 11128.384 ms: channel 5: acknowledgment for another beacon (ACK_STATUS 00000051)
  REGRESS FAIL 11136.858 ms: channel 2: identifier not matched
  REGRESS FAIL 11143.278 ms: host_ack rose 1 times for 2 acknowledgments
  11 checks failed
  REGRESS FAIL

Run on the release's RTL
========================

The RTL changed after the run above (commits 2f90879, register banks gated by their write strobes, and 33c1815, the register window's one-hot AND-OR). ``make -j 2 regress regress-bad`` ran again in the release run's clean clone at commit 8b2f3da, whose RTL is the release's, with a newly generated stream (Verilator 5.046, one thread each, beside the end of the release run's sign-off)::

  11.137 s channel 2 (this beacon) message complete: status 01040004, ACK_STATUS 00000021, host_ack 1
  11.143 s channel 3 (this beacon) message complete: status 01040004, ACK_STATUS 00000031, host_ack 1
  FIGURE regress_signal_seconds 11.143
  FIGURE regress_core_cycles 1309434155
  REGRESS PASS
  exit 0 after 2207 s wall

The last lines and both figures are the same as the run above. The bad-input run failed as it must, with 12 ``REGRESS FAIL`` lines and exit status 1 after 2,234 s; its first line is ``REGRESS FAIL 11128.384 ms: channel 5: another beacon's identifier matched``.

Faults found in the bench
=========================

Three faults of the bench showed up in its first full runs. The design was not changed.

* The prompt check read 120 to 175 quarter chips off the truth, growing with time. The half period of ``sample_clk`` rounds to 1 ps, so the bench's sample clock runs 13.4 ppm fast, and the bench converted its read time to a sample count with the nominal period. It now counts sample edges, and the error fell to under 0.5 quarter chips.
* Lock and CS25 times were measured from the first poll after all four searches, so the first channels failed the 0.2 s limit at 0.45 to 1.34 s. The host now polls the started channels during the searches.
* A passing run printed ``REGRESS FAIL`` after ``REGRESS PASS`` and exited 0, because Verilator runs the rest of the block after ``$finish``. The failure branch is now separate and ends in ``$fatal``, so a failing run exits with status 1.

What the run leaves out
=======================

* The Galileo primary codes, which are an outside data set. The seeded codes have the same length, but their auto- and cross-correlation are those of random sequences, not of the real codes.
* A Doppler search over several bins. The host knows each Doppler within 45 Hz and searches one bin.
* Channels 1 and 4, which stay idle, and loss of a satellite or of sync.
* Page CRC failures, long RLMs and channel resets, which the message run of the top-level bench covers with test symbols.
* A false page-sync pattern before the true one, which the generator avoids.
* Front-end effects beyond white noise and 2-bit quantisation (filtering, AGC, interference, multipath, clock drift between the front end and the satellites).
* Netlist simulation, coverage and mutants. The regression runs on the RTL only and outside CI.
* Statistics. One seed at one C/N0 was run, so the run shows that the chain works, not its margins.
