Run 033: release run of release 1.5 with the memory clock delay
===============================================================

A fresh clone of commit b8ceaa7 with the locked limits beside it and an empty home directory took a copy of run 032's
build folder, and ``make eco THREADS=10`` started at 15:49 UTC. Every stage before the ECO kept its inputs, so their
stamps held and run 032's databases were used, ``6_final`` among them (the same SHA-1 as run 031's). The ECO stage's
inputs had changed and it ran from ``6_final``. The clone then pulled commit 48b4e63 (the loop update assertion and
the new lockstep cases) and ran ``make signoff THREADS=10`` at 16:48 UTC. Synthesis ran again on the changed RTL and
wrote a netlist with the same SHA-1, so no later stage ran again. The run is therefore not one run to its end without
a resume, and its ``6_final`` is run 032's.

Memory clock delay
------------------

The tree builder leaves the memory clock pins 1.06 to 1.15 ns ahead of their domain's latest register, and the skew
limit holds over every sink (run 032: 1.135 and 1.146 ns). Round 1 put one ``sg13g2_dlygate4sd3_1`` in front of each
of the eleven pins::

    eco clock clk_adc: u_eb0/u_ram/u_macro/A_CLK at 1.159 ns, 1.129 ns ahead of the latest register
    eco clock clk_adc: u_eb0/u_ram/u_macro/A_CLK 0.569 ns later on estimates, behind sg13g2_dlygate4sd3_1
    eco clock clk_dsp: u_eb2/u_ram/u_macro/B_CLK at 1.107 ns, 1.117 ns ahead of the latest register
    eco clock clk_dsp: u_eb2/u_ram/u_macro/B_CLK 0.438 ns later on estimates, behind sg13g2_dlygate4sd3_1

On the extraction the pins moved by 0.58 to 0.76 ns, against 0.39 to 0.57 ns estimated. Round 2 added no cell. The
three pins still over 0.48 ns (``u_eb0`` and ``u_eb1`` A_CLK at 0.55 ns, ``u_gsum`` at 0.482 ns) were closer to it than
any cell's delay on the estimate.

ECO rounds
----------

::

    eco check 7_eco_1: setup 0.253 ns, hold -0.144 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND MISSES: hold -0.144 ns
    eco check 7_eco_2: setup 0.248 ns, hold 0.025 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND CLEAN

Round 1's hold misses were the memory inputs at the fast corner (``u_eb3/u_ram/u_macro/A_ADDR[2]`` at -0.144 ns, 19
endpoints on clk_adc and 77 on clk_dsp), which the hold repair had judged on estimates of the new clock nets. Round
2's repair, on round 1's extraction, inserted 49 hold buffers and was clean. The setup slack fell from +0.557 ns (run
032) to +0.248 ns on the read register of ``u_eb2`` (``u_eb2/rd_word[8]``), whose macro clock now comes 0.72 ns
later.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, sign-off extraction of ``7_eco``
     - Run 032
     - Run 033
   * - Skew over every sink, clk_adc / clk_dsp / hclk
     - 1.135 / 1.146 / 0.102 ns
     - 0.569 / 0.482 / 0.102 ns
   * - Skew of the registers behind the root gates
     - 0.467 / 0.459 / 0.102 ns
     - 0.476 / 0.463 / 0.102 ns
   * - Insertion delay
     - 2.282 / 2.219 / 2.054 ns
     - 2.305 / 2.228 / 2.054 ns
   * - ECO round check, setup / hold
     - +0.557 / +0.049 ns
     - +0.248 / +0.025 ns

Sign-off
--------

The sign-off command ran beside the own scripts and read::

    PASS  slack        93 of 93 items passed, 1819 s
    PASS  bench        18 of 18 items passed, 2472 s
    PASS  mutants      2 of 2 items passed, 3417 s
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the record renewed (``runs/signoff.csv``): setup +0.270 ns (``u_eb2/u_ram/u_macro/B_DOUT[8]`` to
``u_eb2/rd_word[8]``, func and cap_dsp, slow), hold +0.042 ns (fast), workload power 52.11 mW, IR drop 0.065% (0.784
mV on VSS), clock-pin slew 131.0 ps at the typical corner, coverage 99.42% of lines and 99.38% of branches, mutants 29
of 30 and 16 of 20 with the five survivors of run 032. The bench runs took 81.5 s, against 52 s in run 032, since the
lockstep run grew from 5.24 to 11.69 ms. The own scripts passed 9 of 9, the clock-tree script among them::

    clk_adc  insertion 2.305 ns (limit 2.7), skew over all sinks 0.569 ns (limit 0.6), registers behind the root gate 0.476 ns PASS
    clk_dsp  insertion 2.228 ns (limit 2.7), skew over all sinks 0.482 ns (limit 0.6), registers behind the root gate 0.463 ns PASS
    hclk     insertion 2.054 ns (limit 2.7), skew over all sinks 0.102 ns (limit 0.6), registers behind the root gate 0.102 ns PASS
    CLOCK TREE PASS (build/hunza_div/7_eco.odb)

Idle power read 6.76%, utilization 53.03% (aspect 1.294:1) and spares 1.61% of the cell area. The view check read
``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``, and ``make signoff`` ended with status 0 at
17:51 UTC.

``make release THREADS=10`` on the same build, started at 17:52 UTC, read::

    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record compared, and ended with status 0 at 18:41 UTC. The commit that lands this record is tagged
``v1.5``. Its flow, RTL and testbench are those of 48b4e63, so ``make signoff`` on a clean checkout of the tag takes
the same stage inputs.

The estimates for the delay cells fell 0.18 to 0.31 ns short of the extraction on nine of the eleven pins, with one
cell each. Run 032's development ECO had seen the shortfall only on pins behind two cells and put it down to the
second cell, and the comment in ``flow/eco.tcl`` still says so. The two pins whose estimates held (``u_eb0`` and
``u_eb1`` A_CLK) are the ones nearest the limit, at 0.569 ns.

Layout: ``runs/033_final.png`` (``make images``, the spare clusters circled).
