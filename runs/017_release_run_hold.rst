Run 017: second release 1.1 run, sign-off fails on input hold in test modes
===========================================================================

``make signoff THREADS=14`` in a fresh clone of commit b0976f3, with the locked limits beside it: run 016's flow
with the tree and legalizer fixes. It reached GDS in 51 minutes (release 1.0 took 97), the ECO was clean in its
first round, and sign-off read ``SIGNOFF FAIL hunza_div: 28 passed; failed: slack``. The project's own scripts
passed 8 of 8 and the view check passed.

.. code-block:: text

   eco check 7_eco_1: setup 0.531 ns, hold 0.049 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
   FAIL  slack        90 of 93 items passed, 321 s
       fail hold/shift/fast_1p32V_m40C: -0.022397 ns (at least 0), tun2_i[4] to u_capture/hold_i[14]$_DFFE_PN0P_/D; 40 of 20297 endpoints miss, by 0.4903 ns in all
       fail hold/cap_adc/fast_1p32V_m40C: -0.008311 ns (at least 0), haddr[9] to u_regs/data_addr[7]$_DFFE_PN0P_/D; 4 of 13599 endpoints miss, by 0.02246 ns in all
       fail hold/cap_hclk/fast_1p32V_m40C: -0.024188 ns (at least 0), tun2_i[4] to u_capture/hold_i[14]$_DFFE_PN0P_/D; 42 of 13666 endpoints miss, by 0.5641 ns in all

Cause and fix
-------------

In shift, and on the quiet roots of each capture, the tester drives the functional inputs at test_clk's mean
arrival with a minimum delay of zero. The flow's constraints held only the outputs to test_clk
(``flow/hunza_div/tree.sdc``), so no repair stage saw the hold of these inputs. Release 1.0 passed them by a few
picoseconds of clock skew. Commit 4bf0507 adds the same minimum input delay from test_clk to the tree constraints,
and the repair on the tree then inserted 479 hold buffers instead of 294 on the same placement (run 018).

What else it showed
-------------------

Every other check passed. The figures that release 1.1 is judged on:

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 (run 011)
     - Run 017
   * - Workload power (sign-off)
     - 70.19 mW
     - 52.02 mW
   * - Clock network, of which clock buffers
     - 29.78 mW, 29.6 mW
     - 13.01 mW, 12.97 mW
   * - Flip-flops, combinational, memories
     - 26.59, 10.43, 3.39 mW
     - 26.31, 9.31, 3.39 mW
   * - Idle power ratio
     - 8.09%
     - 6.47%
   * - Setup, worst of five modes (slow)
     - +0.511 ns
     - +0.725 ns
   * - Insertion and register skew, clk_adc (own script, extracted)
     - 2.625 ns, 0.382 ns
     - 2.371 ns, 0.572 ns
   * - Same, clk_dsp
     - 2.546 ns, 0.373 ns
     - 2.324 ns, 0.566 ns
   * - Same, hclk
     - 2.321 ns, 0.042 ns
     - 2.058 ns, 0.236 ns
   * - Utilization, die area
     - 53.67%, 3.946 mm2
     - 53.07%, 3.777 mm2

The skew is over the 0.5 ns aimed at for this release, though within the specification's 0.6 ns. The tree stage had
estimated 0.382 and 0.389 ns. The latest registers hang from leaves far from their parents: ``u_farrow/d2_q[12]``
(2.371 ns) sits below ``clkbuf_leaf_148_adc_clk_regs`` at (790, 1576) um, fed from ``clkbuf_6_49__f_adc_clk_regs``
at (917, 665) um, and ``u_eb1/rd_word[4]`` (2.324 ns) below a leaf at (335, 1244) um whose clk_dsp branch runs from
the root at the north edge down to y = 144 um and back north. The tree builder clusters sinks across the buffer
column, 152 leaves lie 400 to 1,080 um from their parents, and the small leaves of the power tree feel those wires
more than release 1.0's buf_16. Building the trunk from the floorplan, leaves grouped by region, would be the next
step; it was not tried.
