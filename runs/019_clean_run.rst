Run 019: clean-checkout sign-off with the scan-input hold in the tree constraints
==================================================================================

``make signoff THREADS=12`` in a fresh clone of commit 054aac7 with the locked limits beside it, started at 01:48 UTC
and left to run to its end without a resume. The commit moved the scan inputs' hold against test_clk's mean arrival
from the ECO's own constraints into ``flow/hunza_div/tree.sdc``, beside the functional inputs, so that the tree
repair sees it too (run 018 had needed it at the ECO). Synthesis to the routed database took 49 minutes, the ECO one
clean round, and the whole run about 2 h 10 min::

    eco check 7_eco_1: setup 0.527 ns, hold 0.033 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    8 passed, 0 failed
    VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners

The lock was compared. Global route: 19.34% of the tracks used, no overflow. Sign-off figures: setup +0.795 ns,
hold +0.069 ns, workload power 52.09 mW, cell area 967,040 um2, die 3,777,421 um2, wire length 3.19 m. The own
clock-tree script read insertion 2.327 / 2.331 / 2.045 ns and register skew 0.477 / 0.572 / 0.226 ns on clk_adc,
clk_dsp and hclk, so the 0.5 ns aim was still missed on clk_dsp; idle power ratio 6.46% (3.411 of 52.769 mW);
utilization 53.15%.

This run is the release candidate without the ECO's skew trim. Run 020 repeats it from a clean clone of the next
commit, which adds the trim (``runs/020_release_1_1.rst``). The picture is ``runs/019_final.png``.
