Integration notes
=================

Hunza-DIV is one flat hard block, ``hunza_div``, with one instance per die between the four tuner ADC interfaces
and the FFT. This page lists what the chip around it has to provide. Port and register details are in
``interface.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Setup / hold uncertainty
     - Notes
   * - ``clk_adc``
     - ADC PLL, west edge
     - 65.016 MHz (8 x the ISDB-T sample rate)
     - 400 ps / 50 ps
     - runs in every mode in which the tuners stream or clk_adc is captured
   * - ``clk_dsp``
     - system PLL, north edge
     - 121.905 MHz (15 x the ISDB-T sample rate)
     - 250 ps / 50 ps
     - runs in every mode in which the core works or clk_dsp is captured
   * - ``hclk``
     - AHB fabric, south edge
     - 60 MHz
     - 500 ps / 50 ps
     - the only clock needed in idle
   * - ``test_clk``
     - chip test controller, south edge
     - 25 MHz
     - 500 ps / 50 ps
     - scan shift only

The three functional clocks are asynchronous to one another, and the block makes no assumption about their phase.
Each clk_adc and clk_dsp root has its own clock mux, a single clock gate and an on-chip clock controller (OCC)
inside the block, so the chip supplies the free-running PLL outputs. The hclk root has a mux and no gate.

Resets
------

``adc_rst_n``, ``dsp_rst_n`` and ``hresetn`` are active low and may be asserted at any time, asynchronously. Each is
released inside the block through a two-flop synchronizer, so the chip needs no synchronizer of its own. A reset of
either clk_adc or clk_dsp also restarts both ends of the four elastic buffers. The effect of each reset alone is
specified in ``spec.rst``. In test mode the synchronizers are bypassed and the resets act straight from the pins.

Test modes and the chip test controller
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - test_cap_adc
     - test_cap_dsp
     - test_cap_hclk
     - Clock at the roots
   * - func
     - 0
     - 0
     - 0
     - 0
     - 0
     - functional clocks, gates driven by the idle enables
   * - shift
     - 1
     - 1
     - any
     - any
     - any
     - test_clk at 25 MHz on every root, gates open
   * - cap_adc
     - 1
     - 0
     - 1
     - 0
     - 0
     - two clk_adc pulses from the clk_adc OCC
   * - cap_dsp
     - 1
     - 0
     - 0
     - 1
     - 0
     - two clk_dsp pulses from the clk_dsp OCC
   * - cap_hclk
     - 1
     - 0
     - 0
     - 0
     - 1
     - two hclk pulses from the chip test controller

The test_cap pins are static for a whole pattern set. Sixteen scan chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, and no chain mixes clock domains.

The root clock muxes are plain muxes, so the tester must keep each clock quiet while a mux changes over:

* test_clk stays low from 4 cycles of the captured functional clock before scan_en falls until 8 cycles of that
  clock after scan_en rises again. In that window the OCC closes the gate, moves the mux, gives exactly one launch
  and one capture pulse at the functional period, closes the gate and moves the mux back.
* clk_adc and clk_dsp keep running during capture of their own domain, because their OCCs run on them.
* In cap_hclk, hclk and test_clk are both low while scan_en changes, and the chip test controller gives exactly two
  hclk pulses at the 60 MHz period between the scan_en edges.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every input goes straight into a register and
every output comes straight from one, except the AHB read data, which passes the read mux after a registered
address.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Side
     - Input budget
     - Output budget
     - Load
   * - tuners
     - clk_adc
     - west
     - 6.9 ns
     - none
     - none
   * - FFT
     - clk_dsp
     - north
     - none
     - 3.3 ns
     - 10 fF
   * - combiner in
     - clk_dsp
     - north
     - 3.3 ns
     - 4.1 ns
     - 20 fF
   * - combiner out
     - clk_dsp
     - east
     - 3.3 ns
     - 4.1 ns
     - 20 fF
   * - AHB-Lite
     - hclk
     - south
     - 8.3 ns
     - 8.3 ns
     - 10 fF
   * - scan
     - test_clk
     - south
     - half the shift period
     - half the shift period
     - 10 fF

Inputs are expected to be driven by the equivalent of an sg13g2_buf_4.

Idle
----

With ``CTRL.IDLE_EN`` set, each of the clk_adc and clk_dsp domains stops its own clock at the root gate once it has
been quiet for 64 cycles. The clk_adc domain is quiet when no tuner strobe arrives and no configuration or status
transfer is in flight. The clk_dsp domain is quiet when all four buffers are empty, the combiner holds nothing, no
combiner input is valid and no transfer is in flight. A tuner strobe, a buffer that starts to fill, a combiner valid
or a register write starts the clock again within a few cycles. The combiner's readys are low while its clock is
stopped, so the sender simply waits. The tuner samples that arrive before the clk_adc gate opens are dropped. All four
branches drop the same samples, so they stay aligned, and the loops take up the timing step at the next symbol. AHB polls are answered from copies in the hclk domain and
never wake a stopped domain.
