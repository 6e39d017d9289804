Run 012: where release 1.0's power and area go
==============================================

Release 1.1 must bring the workload power from 70.19 mW to at most 58 mW, the clock-buffer power to at most
15 mW and the synthesized logic to at most 48,000 cells, with the function unchanged. This record splits run 011's
figures by unit and by cell class, so that we know where the savings have to come from. Nothing was built. Every
figure comes from run 011's build (``make signoff`` at commit eca5c87) and three scripts in ``tests/power/``:

.. code-block:: sh

   BREAKDOWN_DB=$RUN/hunza_div/7_eco.odb BREAKDOWN_SPEF=$RUN/hunza_div/7_eco_parasitics/slow_1p08V_125C.spef \
     BREAKDOWN_SLACK=build/breakdown/slack.tsv THREADS=1 openroad -no_splash -exit tests/power/unit_slack.tcl
   BREAKDOWN_DIR=build/breakdown yosys -q -c tests/power/arith_share.tcl
   python3 tests/power/breakdown.py --build $RUN --work build/breakdown

``unit_slack.tcl`` reads ``7_eco.odb`` with the slow Liberty of the flow's setup, ``constraints/func.sdc`` with
propagated clocks and the ECO's last extraction, and writes the worst path of each of the 21,516 endpoints (setup
and recovery) with its launch and capture clock. It stops if a driver with a load has no parasitics (150 drivers of
nets without a load have none: unused memory outputs and ports, and seven clock buffers that drive nothing).
``breakdown.py`` sums the sign-off power run's per-instance table (``signoff/hunza_div/power/instances.tsv``:
workload activity of the gate-level bench, typical corner, sign-off extraction), which adds up to the sign-off's
70.19 mW, and counts ``1_synth.v`` as run 001 did (standard cells less ``sg13g2_buf_*`` and ties: 61,250 logic
cells of 65,406). It stops on a missing input, an unparsed line, a cell without a Liberty area or a total that
differs from the sign-off's.

By unit
-------

A unit is a top-level instance (``u_*``). Repair buffers inside a unit's name count with the unit, and the top's
own cells, port buffers and repair buffers without a unit prefix count as ``top``. The clock tree is every
``clkbuf_*`` and ``delaybuf_*`` cell. The slack column gives the worst setup slack of paths launched and captured
in the same clock, for every clock that captures in the unit, and the crossing column the worst path between
clocks (bounded by the ``set_max_delay`` of the crossings). Cells leave out fill and antenna cells.

The worst path reads +0.410 ns (``u_corr/product_code[5]``), as the ECO's own check read on ``7_eco_2``. The
sign-off read +0.511 ns on the same endpoint from its own export of the layout and its own Liberty copies of the
single-port memories, so these slacks are about 0.1 ns on the safe side of the sign-off's.

.. list-table:: Power and cells by unit (7_eco, workload, typical) and setup slack (slow, func)
   :header-rows: 1

   * - Unit
     - Worst setup slack in domain (ns)
     - Worst crossing (ns)
     - Cells
     - Area (um2)
     - Power (mW)
   * - clock tree
     - none
     - 
     - 1,407
     - 63,822
     - 29.58
   * - u_mrc
     - clk_dsp +0.744
     - 
     - 21,140
     - 211,097
     - 8.77
   * - u_corr
     - clk_dsp +0.410
     - 
     - 8,288
     - 529,475
     - 8.01
   * - u_farrow
     - clk_adc +2.410
     - +0.879
     - 12,307
     - 176,442
     - 6.48
   * - u_loop
     - clk_dsp +0.601
     - 
     - 6,835
     - 96,744
     - 3.14
   * - u_nco
     - clk_adc +5.722
     - +3.090
     - 5,892
     - 75,994
     - 2.57
   * - u_aligner
     - clk_dsp +1.392
     - 
     - 2,792
     - 49,091
     - 2.18
   * - u_upd_tx
     - clk_dsp +2.389
     - +6.632
     - 1,198
     - 25,209
     - 1.14
   * - u_status_tx_dsp
     - clk_dsp +1.185
     - +6.721
     - 1,837
     - 25,813
     - 1.02
   * - u_cfg_rx_dsp
     - clk_dsp +2.349
     - +6.102
     - 794
     - 15,941
     - 0.88
   * - top
     - clk_dsp +1.330, clk_adc +9.531
     - 
     - 2,343
     - 24,395
     - 0.66
   * - u_status_rx_dsp
     - hclk +6.274
     - +6.180
     - 882
     - 18,275
     - 0.54
   * - u_eb0
     - clk_adc +8.213, clk_dsp +1.385
     - +6.087
     - 733
     - 162,053
     - 0.53
   * - u_eb1
     - clk_adc +7.759, clk_dsp +1.410
     - +6.090
     - 743
     - 162,226
     - 0.48
   * - u_cfg_rx_adc
     - clk_adc +8.606
     - +13.024
     - 915
     - 17,807
     - 0.47
   * - u_capture
     - clk_adc +3.574
     - 
     - 403
     - 10,113
     - 0.47
   * - u_eb2
     - clk_adc +8.878, clk_dsp +1.429
     - +6.088
     - 725
     - 162,121
     - 0.46
   * - u_eb3
     - clk_adc +8.482, clk_dsp +1.029
     - +6.140
     - 724
     - 162,130
     - 0.46
   * - u_cfg_tx_dsp
     - hclk +6.279
     - +7.423
     - 771
     - 15,560
     - 0.43
   * - u_cfg_tx_adc
     - hclk +11.254
     - +14.576
     - 777
     - 15,658
     - 0.43
   * - u_regs
     - hclk +5.696
     - 
     - 1,375
     - 20,034
     - 0.42
   * - u_status_tx_adc
     - clk_adc +9.727
     - +13.741
     - 1,026
     - 14,374
     - 0.26
   * - u_status_rx_adc
     - hclk +12.322
     - +13.627
     - 476
     - 9,718
     - 0.25
   * - u_clk_dsp
     - clk_dsp +2.719
     - +6.002
     - 92
     - 1,800
     - 0.22
   * - u_clk_adc
     - clk_adc +5.391
     - +13.490
     - 85
     - 1,542
     - 0.13
   * - u_clk_hclk
     - none
     - 
     - 20
     - 415
     - 0.08
   * - u_start
     - clk_adc +11.962
     - 
     - 47
     - 956
     - 0.03
   * - u_rst_dsp
     - clk_dsp +7.437
     - +7.079
     - 7
     - 145
     - 0.02
   * - u_rst_buffer_read
     - clk_dsp +7.433
     - +5.502
     - 7
     - 145
     - 0.02
   * - u_upd_rx
     - clk_adc +9.984
     - +6.545
     - 20
     - 523
     - 0.01
   * - u_sync_running
     - hclk +12.682
     - +6.315
     - 4
     - 254
     - 0.01
   * - u_rst_buffer_write
     - clk_adc +11.793
     - +5.255
     - 8
     - 169
     - 0.01
   * - u_rst_adc
     - clk_adc +14.465
     - +7.121
     - 8
     - 161
     - 0.01
   * - u_rst_hclk
     - hclk +15.148
     - +7.753
     - 7
     - 174
     - 0.01
   * - top (ports)
     - clk_dsp +2.202, hclk +1.582, clk_adc +5.946
     - 
     - 0
     - 0
     - 0.00
   * - total
     - 
     - 
     - 74,688
     - 2,070,375
     - 70.19

The clock tree draws 42% of the power, the flip-flops 38%. The combiner, the correlator and the Farrow resampler
take 23.3 of the 40.6 mW outside the clock tree. The correlator's area is mostly its three memories (0.39 mm2 of
0.53).

By class
--------

Tree levels follow the tree builder's names: the root buffers are ``clkbuf_0_*`` and the flow's register-tree
roots ``clkbuf_regs_*``, trunk level N is ``clkbuf_N_*``, and the leaves are ``clkbuf_leaf_*``. Every one of the
1,351 clock buffers and the 56 delay-chain buffers is an ``sg13g2_buf_16``. Repair and hold buffers are the cells
that the repairs name (``place*``, ``hold*``, ``input*``, ``output*``, ``fanout*``, ``wire*``, ``load_slew*``,
``max_cap*``): 5,850 of them come from placement repair and 934 are hold delay cells.

The power table has no per-pin figures, so the flip-flops' clock-pin power cannot be split from their data-pin
power. Their internal power (25.73 of 26.59 mW) holds both. With a data activity of a few percent, most of it is the
clock pin, but that was not measured.

.. list-table:: Power and cells by class (7_eco, workload, typical)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - root buffers (clkbuf_0_*, clkbuf_regs_*)
     - 20
     - 907
     - 0.38
   * - trunk level 1 (clkbuf_1_*)
     - 20
     - 907
     - 0.42
   * - trunk level 2 (clkbuf_2_*)
     - 16
     - 726
     - 0.38
   * - trunk level 3 (clkbuf_3_*)
     - 24
     - 1,089
     - 0.58
   * - trunk level 4 (clkbuf_4_*)
     - 32
     - 1,452
     - 0.69
   * - trunk level 5 (clkbuf_5_*)
     - 32
     - 1,452
     - 1.21
   * - trunk level 6 (clkbuf_6_*)
     - 64
     - 2,903
     - 1.46
   * - trunk level 7 (clkbuf_7_*)
     - 128
     - 5,806
     - 4.85
   * - delay chains (delaybuf_*)
     - 56
     - 2,540
     - 0.97
   * - leaf buffers (clkbuf_leaf_*)
     - 1,015
     - 46,040
     - 18.64
   * - flip-flops
     - 6,668
     - 422,752
     - 26.59
   * - flip-flops, of which internal
     - 
     - 
     - 25.73
   * - memories
     - 7
     - 995,986
     - 3.39
   * - repair and hold buffers
     - 7,499
     - 65,977
     - 2.61
   * - adders (estimate)
     - 17,243
     - 151,482
     - 1.30
   * - multipliers (estimate)
     - 6,967
     - 66,051
     - 1.30
   * - multiplexers and shifters (estimate)
     - 6,509
     - 58,114
     - 0.56
   * - other logic (estimate)
     - 28,387
     - 246,191
     - 4.86
   * - fill and antenna cells
     - 141,263
     - 1,499,333
     - 0.00

Adders, multipliers and multiplexers are an estimate. ``arith_share.tcl`` runs the flow's synthesis steps up to
the coarse netlist (``read_slang``, ``proc``, ``synth -booth -run :coarse``), then once as is and once with each
operator class deleted (``$add``, ``$sub``, ``$neg`` and comparators; ``$mul`` and ``$macc``; ``$mux``,
``$pmux``, ``$bmux``, ``$demux``, ``$bwmux`` and shifts), with the inputs of the deleted cells kept. Each variant
continues through the coarse step with Booth, ``memory_map`` and ``techmap`` with the Kogge-Stone adders, and the
generic gates (flip-flops aside) that a class removes in a unit give the class's share of that unit. That share is
applied to the unit's mapped logic in ``7_eco`` (cells, area and power alike). ABC maps the classes differently
from ``techmap``, so the split is rough. The combiner's multiplier lanes are written as partial products and
carry-save trees in the RTL, not as ``*``, so they fall under other logic. Its 18,051 logic cells are almost all
those lanes.

Synthesized cells by unit
-------------------------

.. list-table:: Cells by unit in 1_synth.v
   :header-rows: 1

   * - Unit
     - Standard cells
     - Logic cells
     - Flip-flops
     - Area (um2)
     - Adders / multipliers / muxes (% of gates, estimate)
   * - u_mrc
     - 18,554
     - 18,051
     - 535
     - 187,523
     - 13 / 0 / 1
   * - u_farrow
     - 11,987
     - 11,101
     - 1,113
     - 158,660
     - 21 / 56 / 18
   * - u_corr
     - 7,220
     - 6,680
     - 1,142
     - 111,150
     - 74 / 0 / 18
   * - u_loop
     - 7,001
     - 6,266
     - 698
     - 89,497
     - 71 / 0 / 29
   * - u_nco
     - 5,791
     - 5,446
     - 401
     - 70,872
     - 10 / 27 / 5
   * - u_aligner
     - 2,635
     - 2,489
     - 464
     - 41,250
     - 88 / 0 / 9
   * - u_status_tx_dsp
     - 1,790
     - 1,726
     - 191
     - 23,424
     - 0 / 0 / 0
   * - u_regs
     - 1,348
     - 1,254
     - 160
     - 17,782
     - 0 / 0 / 54
   * - u_upd_tx
     - 1,119
     - 1,032
     - 259
     - 21,971
     - 0 / 0 / 0
   * - u_status_tx_adc
     - 1,007
     - 971
     - 107
     - 13,093
     - 0 / 0 / 0
   * - u_status_rx_dsp
     - 821
     - 757
     - 192
     - 15,727
     - 0 / 0 / 0
   * - u_cfg_tx_adc
     - 742
     - 669
     - 167
     - 13,140
     - 0 / 0 / 27
   * - u_cfg_tx_dsp
     - 742
     - 669
     - 167
     - 13,140
     - 0 / 0 / 27
   * - u_cfg_rx_adc
     - 711
     - 656
     - 167
     - 12,688
     - 0 / 0 / 0
   * - u_cfg_rx_dsp
     - 711
     - 656
     - 167
     - 12,688
     - 0 / 0 / 0
   * - u_status_rx_adc
     - 456
     - 421
     - 108
     - 8,107
     - 0 / 0 / 0
   * - u_eb0
     - 400
     - 386
     - 96
     - 7,497
     - 64 / 0 / 6
   * - u_eb1
     - 400
     - 386
     - 96
     - 7,497
     - 64 / 0 / 6
   * - u_eb2
     - 400
     - 386
     - 96
     - 7,497
     - 64 / 0 / 6
   * - u_eb3
     - 400
     - 386
     - 96
     - 7,497
     - 64 / 0 / 6
   * - u_capture
     - 379
     - 357
     - 113
     - 8,414
     - 53 / 0 / 41
   * - u_upd_rx
     - 275
     - 19
     - 6
     - 2,277
     - 0 / 0 / 0
   * - top
     - 258
     - 238
     - 62
     - 4,567
     - 71 / 0 / 10
   * - u_clk_dsp
     - 86
     - 86
     - 23
     - 1,680
     - 21 / 0 / 50
   * - u_clk_adc
     - 80
     - 80
     - 18
     - 1,403
     - 21 / 0 / 52
   * - u_start
     - 45
     - 44
     - 10
     - 797
     - 96 / 0 / 0
   * - u_clk_hclk
     - 9
     - 4
     - 0
     - 85
     - 0 / 0 / 0
   * - u_rst_adc
     - 7
     - 6
     - 2
     - 145
     - 0 / 0 / 100
   * - u_rst_buffer_read
     - 7
     - 6
     - 2
     - 145
     - 0 / 0 / 100
   * - u_rst_buffer_write
     - 7
     - 6
     - 2
     - 145
     - 0 / 0 / 100
   * - u_rst_dsp
     - 7
     - 6
     - 2
     - 145
     - 0 / 0 / 100
   * - u_rst_hclk
     - 7
     - 6
     - 2
     - 145
     - 0 / 0 / 100
   * - u_sync_running
     - 4
     - 4
     - 4
     - 196
     - 0 / 0 / 0
   * - total
     - 65,406
     - 61,250
     - 6,668
     - 860,843
     -

Plan
----

The clock buffers must give about 14.6 mW (29.58 to 15 mW), and that alone would bring the block to about 55.6 mW.
Most of it is in the 1,015 leaf buffers (18.64 mW), each a buf_16 driving at most 8 register clock pins, and in
trunk level 7 (4.85 mW). Smaller leaf drivers and fewer levels are the obvious place to start, within the
specification's 2.7 ns insertion and 0.6 ns skew. Seven clock buffers (``clkbuf_1_0__f_adc_root``,
``clkbuf_1_0__f_clk_adc``, ``clkbuf_1_0__f_clk_dsp``, ``clkbuf_1_0__f_dsp_root`` and
``clkbuf_6_18``, ``6_48`` and ``6_49__f_adc_clk_regs``) drive no load at all. The remaining 12.2 mW to the
58 mW target can then come partly from the repair buffers (2.61 mW) and the logic.

The logic must lose 13,250 cells (61,250 to 48,000). The front is where the slack is: ``u_farrow`` (11,101 logic
cells, about half of them multiplier gates) has +2.41 ns in clk_adc and ``u_nco`` (5,446) has +5.72 ns, so both can
be mapped for area rather than for the clk_dsp period, which the flow's ABC script uses for every unit today.
``u_aligner`` (+1.39 ns) and the register, configuration and status units (+1.2 ns and more) have room too, but
they hold few cells. ``u_mrc`` (+0.74 ns, 18,051 cells), ``u_loop`` (+0.60 ns) and ``u_corr`` (+0.41 ns) have
little to trade, and the combiner's lanes are the largest single block of logic. The 7,499 repair and hold
buffers (65,977 um2) do not count as logic cells, but fewer of them would follow from a smaller, less loaded
netlist.

Not checked
-----------

The adder, multiplier and multiplexer split is an estimate, as described above. The flip-flops' clock-pin power was
not separated. The slack was measured on the ECO's extraction in one OpenSTA session, not by the sign-off
command. Memory power rests on the typical-only SRAM models that the sign-off uses. The activity comes from a
simulation without cell delays, so glitch power is left out, as the sign-off notes.
