Run 021: the branch enable ECO on run 020's database
=====================================================

The first runs of the branch enable ECO (``eco/branch_enable/eco.tcl``, release 1.2) on release 1.1's hand-off
database, ``7_eco`` of run 020, in run 020's build folder. ``make eco-eco`` ran the change and checked its
extraction, and ``signoff run signoff/hunza_div_branch_enable.toml`` ran every group but the function checks at 7
threads. The function checks (bench, coverage, mutants, gate-level runs) ran on their own once the bench patch was
complete, and the own scripts and the view check on the ECO's netlist. This is a development run: the database
rests on run 020's clean build, but the ECO stage was started by hand, and the script that made it lacks the last
edit of commit aa5d776 (scan inputs are kept off the gated select, which changed nothing here, since no scan input
hung on the lane's side of a select tree).

First attempt
-------------

The first version put one ``nor2b_1`` per branch in front of all the lane's loads of its ``issue`` register. Its
extraction read::

    eco check 8_1_change: setup -0.503 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 7 fanout violations
    u_mrc/lane_select_gate_0/Y                8     17     -9 (VIOLATED)
    u_cfg_tx_dsp/place23538/X                 8     12     -4 (VIOLATED)
    u_regs/data_addr[0]$_DFFE_PN0P_/Q         8      9        (VIOLATED)

The gate took the lane loads of every buffer that also fed issue logic or a scan input, 17 loads on branch 0, and
the worst path into the lane's product registers lost 1.1 ns. Release 1.1's repair had left the address bits and the
sender's hold select at the fanout limit, so every new load passed it. The second version keeps the lane's buffers:
a buffer whose loads all lie in the lane moves behind the gate, and a buffer that also feeds other logic gets a copy
behind the gate for its lane loads (six copies). The gate became ``nor2b_2``. A new load on a full net goes to the net
of the signal's buffer tree with a free load, or to a ``buf_1`` that takes a scan input off the net (one, on
``data_addr[2]``). The script was seen to stop on its own checks twice on the way (``FLW-0074``, no free load in a
tree without buffers; ``FLW-0063``, a net name taken twice).

Result
------

::

    eco: 70 cells added, 149 nets rerouted
    eco detailed routing: 0 violations
    eco check 8_1_change: setup 0.347 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: 8_1_change is clean as it stands

So no timing round ran, and ``8_eco`` is the change as made. The sign-off command's frozen check against run 020's
``7_eco``::

    PASS  frozen       5 of 5 items passed, 244 s
    cells_added=70 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=234

Every other check passed (25 of 25, DRC with the kit's extra rules 1,927 s, LVS 12 of 12, equivalence with the
patched synthesis and with the patched RTL). ``goals`` and ``record`` failed only because the bench was left out of
this run and no record of the new configuration existed yet. The completed bench passed on this build's patched copy
(``bench 18 of 18``); its gate-level simulation had not finished when the machine that held
this run was replaced, so gatesim of the ECO netlist is first seen in the clean run. Coverage and mutants ran on a copy that ``make eco-copy`` built from the same
patches in another checkout: 97.54% of lines and 96.69% of branches, mutants 28 of 30 (18 of 20 in control).

.. list-table:: Worst slack per mode over the three corners, release 1.1 (run 020) and the ECO (run 021)
   :header-rows: 1

   * - Mode
     - Setup 1.1
     - Hold 1.1
     - Setup ECO
     - Hold ECO
   * - func
     - +0.803
     - +0.068
     - +0.523
     - +0.068
   * - shift
     - +0.909
     - +0.068
     - +0.904
     - +0.068
   * - cap_adc
     - +0.909
     - +0.068
     - +0.904
     - +0.068
   * - cap_dsp
     - +0.803
     - +0.068
     - +0.523
     - +0.068
   * - cap_hclk
     - +0.909
     - +0.068
     - +0.904
     - +0.068

The functional setup slack now comes from the gated select (the lane's product registers), as the specification's
Timing of the change says. Workload power rose from 52.24 to 52.34 mW, the worst clock-pin slew from 82.9 to
102.1 ps (``u_regs/cfg_bank[161]``, 60 um from its leaf buffer), utilization from 53.17 to 53.21%. IR drop (0.071%),
the worst slew and capacitance pins and the fanout stayed as they were. The own scripts passed 8 of 8 on ``8_eco``
(``tests/README.md``): register skew 0.479 / 0.450 / 0.259 ns, idle ratio 6.49%, and the scan flush through all 16
chains, four of them four registers longer. The views of ``8_eco`` passed the view check.

The picture circles the 70 cells: the combiner's at the north edge, the receiver's in the middle of the core and the
register file's and sender's in the south band.

.. image:: 021_eco.png

Not run here: a clean checkout, ``make release``, and the timing rounds after the change, which had nothing to do.
