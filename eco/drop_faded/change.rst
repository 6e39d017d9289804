Release 1.4 engineering change (metal-only, on release 1.3)
===========================================================

The change below runs at commit 543c165, whose sources are release 1.3's and whose Makefile has the ``eco-*``
targets. Later commits hold DROP_FADED in the RTL and lay the block out again, so the patches no longer apply to them.

Release 1.4 adds ``MRC_CTRL.DROP_FADED`` (specification, Faded branches left out) as a metal-only change on release 1.3's hand-off
database, under the rules of Changes after tape-out. Release 1.3's RTL, testbench, model, cases, constraints and flow
stay as they are, so ``make`` still rebuilds ``build/hunza_div/7_eco.odb`` exactly. The patches in ``eco/drop_faded/``
go onto a copy in ``build/hunza_div_drop_faded``, whose synthesis is the reference of the equivalence check.
``eco/drop_faded/eco.tcl`` rewires the spare cells (``8_1_change``) and ``eco/drop_faded/route.tcl`` routes the
changed nets with every other wire held (``8_eco``, release 1.4's hand-off database).

Logic
~~~~~

The patched synthesis adds three registers, all reset to 0, so none needs inverted storage:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Register
     - Clock
     - Next state
   * - ``u_regs`` DROP_FADED
     - hclk
     - written with bit 4 of byte lane 0 when a write's data phase addresses MRC_CTRL
   * - ``u_cfg_tx_dsp.bank[164]``
     - hclk
     - loads DROP_FADED on the sender's send, like bits 163 to 0
   * - ``u_cfg_rx_dsp.cfg_bank[164]``
     - clk_dsp
     - loads the held bit on the receiver's load, like bits 163 to 0

The carrier enable needs no new register. The receiver holds BRANCH_EN inverted in ``cfg_bank[163:160]``, and an
inverter beside each bit drives ``dsp_cfg[160+k]``, whose only load is the carrier enable's update gate in the
combiner, 322 to 384 um away. The change puts an a21o in front of each of these inverters, with the stored bit on B1,
DROP_FADED on A1 and FADED[k] on A2. The inverter's input is then (DROP_FADED and FADED[k]) or not BRANCH_EN[k], so
its output, on the existing wire to the combiner, is exactly the new carrier enable input. The combiner, its update
gates and the wire are untouched. The nets keep their names, so ``dsp_cfg[160]`` to ``dsp_cfg[163]`` now carry
BRANCH_EN[k] and not (DROP_FADED and FADED[k]), and a later change that looks them up by name must allow for that.

The write enable of DROP_FADED is the hold select of BRANCH_EN (an or2 whose output is 1 when bits 3 to 0 keep their
value), but that net already drives 8 loads, so a spare a21o with A1 and A2 joined copies the OR gate. The read-back
ORs DROP_FADED into ``hrdata[4]`` while ``data_addr`` selects MRC_CTRL. The write decode's nand4 of ``data_addr``
gives that select inverted, so a spare inv_1 restores it and an a21o moves in front of the ``hrdata[4]`` output
buffer.

No existing clk_dsp wire runs from the loop controller, where the faded flags are, to the receiver bits beside the
combiner, about 0.8 to 1.2 mm away, and the held bank's new bit crosses about 1.2 mm from the sender to the receiver.
Each of these five new wires gets a spare buf_4. FADED[0]'s net has a Metal5 wire in release 1.3, which a new pin
would have the router take off, so its repeater takes the flag inverted from an inverter load of the net in
``u_status_tx_dsp``, and a spare inv_1 beside the gate turns it back.

.. list-table:: Spare cells of release 1.4 (``8_1_change_cells.txt``)
   :header-rows: 1

   * - Region
     - Cells
     - Function
   * - Registers and test
     - 2 sdfrbpq_1, 2 mux2_1, 2 a21o_1, 1 inv_1, 1 buf_4
     - DROP_FADED and its update, hold-select copy and read-back, bit 164 of the sender and its mux, the crossing's
       repeater
   * - Core
     - 1 sdfrbpq_1, 1 mux2_1, 4 a21o_1, 4 buf_4, 1 inv_1
     - bit 164 of the receiver and its mux, the four carrier enable gates, the four FADED repeaters, FADED[0]'s inverter
   * - Block
     - 19
     -

Choice of spares
~~~~~~~~~~~~~~~~

``eco.tcl`` finds every object by query, from the registers that the change extends, and stops on any object that is
missing or not of the expected cell. It takes spares nearest first from the region of the logic that they join, and
stops on a spare that is missing, already used or farther than these limits:

.. list-table::
   :header-rows: 1

   * - Spare
     - Limit
   * - Register
     - 300 um from the nearest register of the bank it extends, taken cluster by cluster, nearest first, until one has a
       leaf within 80 um with fewer than 8 sinks (the clock rule). Near the sender every hclk leaf within 80 um of the
       three nearest clusters drives 8 sinks already, so its bit comes from the fourth-nearest cluster, 186 um away
   * - Multiplexer and gates of a register
     - 150 um, the reach of the spare plan
   * - Carrier enable gate
     - 400 um from its inverter. The core region has a21o_1 in about every second cluster, and the four nearest stand
       181 to 331 um from the receiver bits
   * - Repeater buf_4
     - for a new wire longer than 600 um, from the driver's or the load's region, at most 600 um from the weak driver
       and 1,200 um from the load, the one that adds the least detour plus its distance from the driver
   * - Net with a free load
     - any net of the signal's buffer tree with fewer than 8 loads and no wire on Metal5 or Via4, the one whose
       nearest pin is nearest

A spare whose output pin the router cannot reach under the held wiring is skipped, and the next one is taken. Such
spares are listed in ``eco/drop_faded/unreachable.txt`` with the router's violation. In the development route of
the change, the mux2_1 nearest to the receiver's new bit (``spare_core_9_1``) had its output pin under a held Metal2
wire of ``rs_tag[6]``, and the router left a short there on every pass, with and without Metal1, so the receiver's
multiplexer is ``spare_core_21_1``, 148 um away.

The reset of each register comes from the register that it extends: ``u_regs``'s reset for DROP_FADED, the
sender's link reset for its bank bit and the receiver's reset (``dsp_rst_sync_n``) for the copy, each from a buffer of
that reset's tree with a free load.
The scan enable is the nearest scan-enable net with a free load. Each register is put into its domain's chain right
after the nearest chain register on its own leaf, and ``build/hunza_div_drop_faded/scan_chains.txt`` is written again.

Nets and masks
~~~~~~~~~~~~~~

A net is rerouted exactly when its set of pins changes, and it is routed whole. A changed net with a wire on Metal5
or Via4 would therefore lose it, so the script gives a new pin only to nets routed on Metal1 to Metal4 in release
1.3, and stops where a signal has no such net. The change connects 61 nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - New nets between spare pins and the pins that they drive
     - 19
   * - Tie nets that lose the inputs of used spares
     - 16
   * - Clock leaves that gain a register
     - 3
   * - Scan hops split by a new register, and scan-enable nets that gain one
     - 6
   * - Reset nets that gain a register
     - 3
   * - FADED[3:1] and FADED[0] inverted, which gain a repeater
     - 4
   * - Receiver bits 163 to 160, whose inverters leave for the new gates
     - 4
   * - Hold, load and keep selects, the write data bit, the decode and the old ``hrdata[4]`` net
     - 6
   * - Total (``8_1_change_nets.txt``)
     - 61

No cell is added, removed, resized or moved, so the base layers and the cells' own shapes stay. The changed nets are
routed on Metal1 to Metal4 with Via1 to Via3, so Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 are held. The
change therefore alters the masks of Metal1 to Metal4 and Via1 to Via3, seven masks.
