Hunza-DIV interface
===================

Hunza-DIV has four data interfaces, each on one clock: the tuner port on clk_adc, the FFT port and the two combiner
streams on clk_dsp, and the AHB-Lite register port on hclk. The three clocks are asynchronous to one another, and each
has its own reset. Every input goes straight into a register and every output comes straight from one, except the AHB
read data, which passes the read mux after a registered address. The function behind the ports is described in the
specification (``spec.rst``), and the chip-level clock, test and timing requirements in the integration notes
(``integration.rst``).

Ports
-----

Budgets are the external input or output delays, counted from the mean clock arrival at the block's registers. K
stands for the branch, 0 to 3. All data are two's complement unless marked unsigned.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``clk_adc``
     - 1
     - in
     - none
     - west
     - none
     - ADC clock, 65.016 MHz
   * - ``adc_rst_n``
     - 1
     - in
     - async
     - west
     - none
     - reset of the clk_adc domain and of both buffer ends, active low
   * - ``clk_dsp``
     - 1
     - in
     - none
     - north
     - none
     - core clock, 121.905 MHz
   * - ``dsp_rst_n``
     - 1
     - in
     - async
     - north
     - none
     - reset of the clk_dsp domain and of both buffer ends, active low
   * - ``hclk``
     - 1
     - in
     - none
     - south
     - none
     - AHB clock, 60 MHz
   * - ``hresetn``
     - 1
     - in
     - async
     - south
     - none
     - reset of the hclk domain, active low
   * - ``test_clk``
     - 1
     - in
     - none
     - south
     - none
     - scan shift clock, 25 MHz

.. list-table:: Tuners
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``tun_strobe``
     - 1
     - in
     - clk_adc
     - west
     - 6.9 ns in
     - high for one cycle per tuner sample of all four branches
   * - ``tunK_i``
     - 10
     - in
     - clk_adc
     - west
     - 6.9 ns in
     - in-phase sample of branch K, valid in the strobe cycle
   * - ``tunK_q``
     - 10
     - in
     - clk_adc
     - west
     - 6.9 ns in
     - quadrature sample of branch K, valid in the strobe cycle

.. list-table:: FFT
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``fft_valid``
     - 1
     - out
     - clk_dsp
     - north
     - 3.3 ns out
     - high for one cycle per beat
   * - ``fft_start``
     - 1
     - out
     - clk_dsp
     - north
     - 3.3 ns out
     - first beat of an FFT window
   * - ``fft_tag``
     - 7
     - out
     - clk_dsp
     - north
     - 3.3 ns out
     - common symbol count modulo 128 (unsigned), the same on every beat of a window
   * - ``fft_bK_i``
     - 12
     - out
     - clk_dsp
     - north
     - 3.3 ns out
     - in-phase sample of branch K
   * - ``fft_bK_q``
     - 12
     - out
     - clk_dsp
     - north
     - 3.3 ns out
     - quadrature sample of branch K

.. list-table:: Combiner inputs
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``mrc_inK_valid``
     - 1
     - in
     - clk_dsp
     - north
     - 3.3 ns in
     - branch K offers a beat
   * - ``mrc_inK_ready``
     - 1
     - out
     - clk_dsp
     - north
     - 4.1 ns out
     - branch K can take a beat (registered)
   * - ``mrc_inK_first``
     - 1
     - in
     - clk_dsp
     - north
     - 3.3 ns in
     - carrier marker, passed on from branch 0 to ``mrc_out_first``
   * - ``mrc_inK_y_i``, ``mrc_inK_y_q``
     - 12
     - in
     - clk_dsp
     - north
     - 3.3 ns in
     - FFT output of branch K for the carrier
   * - ``mrc_inK_h_i``, ``mrc_inK_h_q``
     - 12
     - in
     - clk_dsp
     - north
     - 3.3 ns in
     - channel estimate of branch K for the carrier

.. list-table:: Combiner output
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``mrc_out_valid``
     - 1
     - out
     - clk_dsp
     - east
     - 4.1 ns out
     - a combined carrier is offered
   * - ``mrc_out_ready``
     - 1
     - in
     - clk_dsp
     - east
     - 3.3 ns in
     - the demapper takes the carrier
   * - ``mrc_out_first``
     - 1
     - out
     - clk_dsp
     - east
     - 4.1 ns out
     - branch 0's first flag of the carrier
   * - ``mrc_out_i``, ``mrc_out_q``
     - 16
     - out
     - clk_dsp
     - east
     - 4.1 ns out
     - combined carrier
   * - ``mrc_out_power``
     - 16
     - out
     - clk_dsp
     - east
     - 4.1 ns out
     - summed channel power (unsigned)

.. list-table:: AHB-Lite
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``hsel``
     - 1
     - in
     - hclk
     - south
     - 8.3 ns in
     - slave select
   * - ``haddr``
     - 12
     - in
     - hclk
     - south
     - 8.3 ns in
     - byte address
   * - ``htrans``
     - 2
     - in
     - hclk
     - south
     - 8.3 ns in
     - transfer type, a transfer when bit 1 is set (NONSEQ, SEQ)
   * - ``hwrite``
     - 1
     - in
     - hclk
     - south
     - 8.3 ns in
     - write when high
   * - ``hsize``
     - 3
     - in
     - hclk
     - south
     - 8.3 ns in
     - 0 byte, 1 halfword, 2 and above word
   * - ``hwdata``
     - 32
     - in
     - hclk
     - south
     - 8.3 ns in
     - write data in the data phase
   * - ``hready``
     - 1
     - in
     - hclk
     - south
     - 8.3 ns in
     - the previous transfer on the bus has completed
   * - ``hreadyout``
     - 1
     - out
     - hclk
     - south
     - 8.3 ns out
     - low during reset and for two hclk edges after it, high otherwise (no wait states)
   * - ``hresp``
     - 1
     - out
     - hclk
     - south
     - 8.3 ns out
     - always low (OKAY)
   * - ``hrdata``
     - 32
     - out
     - hclk
     - south
     - 8.3 ns out
     - read data in the data phase
   * - ``irq``
     - 1
     - out
     - hclk
     - south
     - 8.3 ns out
     - interrupt, active high, registered

.. list-table:: Test
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - none
     - 0 in functional operation, 1 in every test mode
   * - ``scan_en``
     - 1
     - in
     - test_clk
     - south
     - half the shift period
     - scan shift when high
   * - ``test_cap_adc``, ``test_cap_dsp``, ``test_cap_hclk``
     - 1
     - in
     - static
     - south
     - none
     - selects the domain that is captured, one at a time
   * - ``scan_in``
     - 16
     - in
     - test_clk
     - south
     - half the shift period
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - test_clk
     - south
     - half the shift period
     - scan chain outputs

The test pins must be 0 in functional operation. Their sequences are given in the integration notes.


Tuner port
----------

A tuner sample is ``tun_strobe`` high for one clk_adc cycle, with all eight ``tunK_i/q`` inputs valid in that cycle.
The nominal rate is one strobe every four cycles (16.254 MS/s). Strobes may pause or come more slowly, in which case
the front and then the core simply wait. Strobes closer than four cycles apart are outside the interface, and their
outcome is not defined.

The port has no handshake, so a sample that the block cannot take is lost. That happens in these cases:

* while adc_rst_n is low, and on the first two clk_adc edges after it rises, while the internal reset is released,
* with CTRL.IDLE_EN = 1, for a strobe that arrives while the front's clock is stopped. A strobe at most 67 clk_adc
  cycles after the strobe before it is always taken. One that comes 68 or more cycles after it may be lost, and is
  lost unless a configuration transfer or a status push keeps the clock running. The lost strobe wakes the front, so a
  tuner that resumes after a pause loses only its first strobe. All four branches lose the same samples, so they stay
  aligned.
* with CTRL.RUN = 0, when samples are taken but not written into the buffers,
* after a restart of the front, until each branch reaches its start mark.

A buffer that fills up because the core stops reading drops samples and raises OVERFLOW.


FFT port
--------

The FFT port has no back-pressure, and the FFT must take every beat. A beat is ``fft_valid`` high for one clk_dsp
cycle. ``fft_tag`` and ``fft_bK_i/q`` change only with a beat and hold their values between beats. ``fft_start`` is
high on the first beat of each window and low on the others.

Each window is N beats (2048, 4096 or 8192, from CTRL.FFT_MODE), all with the same tag, and windows are Ng sample
slots apart. A slip moves the next window by the slip. A window that has not ended when the next window starts ends
early, so ``fft_start`` always begins a new window of N beats. Beats are at least 13 clk_dsp cycles apart, and exactly
13 apart while the buffers hold a backlog. Otherwise they follow the front at 9.143 MS/s (DVB-T) or 8.127 MS/s
(ISDB-T) on average. Consecutive windows carry consecutive tags modulo 128. After any restart the first window carries
the start tag T. After a configuration restart or a clk_adc reset T = 2, and after a clk_dsp reset alone T is two more
than branch 0's tag at that time. The four ``fft_bK`` samples of a beat are the branches' samples at the common window
position, each moved by its branch offset.


Combiner streams
----------------

Each of the five streams follows valid/ready. A beat passes on a clk_dsp edge at which valid and ready are both high.

* ``mrc_inK_ready`` is a register and never depends on ``mrc_inK_valid`` in the same cycle. It may be high while valid
  is low.
* The block samples a branch's data and first flag only with the handshake. It takes nothing without a handshake and
  puts no rule on valid between handshakes. A sender that keeps valid and its data stable until the handshake, as
  usual for valid/ready, is always served.
* The k-th beat of every branch belongs to carrier k. The four branches must therefore deliver the same carriers in
  the same order. The ``first`` flags of branches 1 to 3 are not used.
* After a handshake, branch K's ready stays low until the beat has been issued to a lane, and at most one carrier is in
  the lanes. With one lane each branch can give one beat every four cycles in steady state, and with two lanes one
  every two cycles.
* ``mrc_out_valid``, once high, stays high with all ``mrc_out_*`` outputs stable until a cycle with ``mrc_out_ready``
  high. ``mrc_out_valid`` never depends on ``mrc_out_ready`` in the same cycle.
* While ``mrc_out_ready`` is high, ``mrc_out_valid`` rises with a carrier at most 6 clk_dsp cycles after the cycle of
  that carrier's last branch handshake. With carriers back to back and one lane the latency is 5 cycles at one carrier
  every 4 cycles.
* While ``mrc_out_ready`` is low, a finished carrier waits, no further beat issues, and the branch readys fall in turn.

Apart from CTRL.IDLE_EN, MRC_CTRL.BRANCH_EN and MRC_CTRL.DROP_FADED, the combiner takes no configuration, so other register writes and
restarts of the front and core do not affect it. CARRIERS counts the output handshakes.

A branch whose BRANCH_EN bit is 0 keeps its handshakes, its issue order, the throughput and the latency exactly as
above, but its beats add nothing to the sums:

::

    acc_re = sum over enabled k of (h_i * y_i + h_q * y_q)
    acc_im = sum over enabled k of (h_i * y_q - h_q * y_i)
    acc_p  = sum over enabled k of (h_i * h_i + h_q * h_q)

and the outputs follow from these as in the specification, with the rounding constant 512 added once. Every carrier
is combined under one value of BRANCH_EN: the value that the clk_dsp copy holds in the cycle before the carrier's first
beat issues, which is the cycle of its first handshake or a later one. With all four bits 0 every carrier leaves with 0
on ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power``, and with branch 0's first flag.

With MRC_CTRL.DROP_FADED = 1 a branch whose FADED flag (STATUS.FADED, as the clk_dsp domain holds it) is 1 is left out
as if its BRANCH_EN bit were 0. The carrier takes DROP_FADED and the four flags in the same cycle as BRANCH_EN, so
branch K is combined when BRANCH_EN[K] = 1 and not (DROP_FADED = 1 and FADED[K] = 1) in the cycle before the carrier's
first beat issues. A branch left out keeps its handshakes and timing. When every branch is left out, the carrier
leaves with 0 on ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power``, as with BRANCH_EN = 0. With DROP_FADED = 0 the
flags play no part.


AHB-Lite port
-------------

The slave takes a transfer on an hclk edge at which ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY transfers, and cycles without ``hsel``, are ignored. Bursts are handled as single transfers. Every
transfer completes in its first data-phase cycle with ``hresp`` low (OKAY), for every address, size and direction, so
the slave never signals an error. The one exception is the time just after reset: ``hreadyout`` is low while hresetn is
low and until the third hclk edge after it rises, because the reset synchronizer still holds the registers. A transfer
that the master starts in that window waits in its address phase and then completes normally.

Registers are 32-bit words at multiples of 4, addressed by ``haddr[11:2]``. A write takes ``hwdata`` at the end of its
data phase and changes only the byte lanes given by ``hsize`` and ``haddr[1:0]``:

.. list-table::
   :header-rows: 1

   * - hsize
     - Lanes written
   * - 0 (byte)
     - lane ``haddr[1:0]`` (lane 0 is ``hwdata[7:0]``)
   * - 1 (halfword)
     - lanes 1 and 0 when ``haddr[1]`` is 0, lanes 3 and 2 when it is 1
   * - 2 and above
     - all four lanes

A read returns the register in its data phase, from the address registered in the address phase, with all four lanes
valid whatever the size. A read in the transfer right after a write to the same register returns the new value.
Bits that a register does not implement read 0 and ignore writes. Writes to read-only registers and to unmapped
addresses are ignored, and unmapped addresses read 0. The slave takes transfers back to back at the full hclk rate.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48444956
     - [31:0] block identifier ("HDIV" in ASCII)
   * - 0x004
     - CTRL
     - RW
     - 0x000
     - [0] RUN, [1] STD, [3:2] FFT_MODE, [5:4] GUARD, [6] FREQ_LOOP_EN, [7] TIME_LOOP_EN, [8] IDLE_EN, [9] ALIGN_EN
   * - 0x008
     - LOOP_GAIN
     - RW
     - 0x4321
     - [3:0] KP_F, [7:4] KI_F, [11:8] KP_T, [15:12] KI_T
   * - 0x00C
     - THRESHOLD
     - RW
     - 0x0040
     - [12:0] faded threshold on a branch's peak metric (unsigned)
   * - 0x010, 0x014, 0x018, 0x01C
     - FREQ_INIT0 to FREQ_INIT3
     - RW
     - 0
     - [23:0] initial NCO frequency word of branch 0 to 3
   * - 0x020
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] RESULT, [1] FADED, [2] OVERFLOW, [3] CLAMP
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables of the IRQ_STATUS bits
   * - 0x028
     - STATUS
     - RO
     - see fields
     - [3:0] FADED, [7:4] CLAMP, [11:8] OVERFLOW, [12] LOCKED, [13] ADC_ON, [14] DSP_ON
   * - 0x02C
     - SYMBOLS
     - RO
     - 0
     - [15:0] RESULTS, [22:16] REF_TAG
   * - 0x030
     - TIMING
     - RO
     - 0
     - [15:0] TIMING_ERROR, [29:16] PEAK_POS
   * - 0x034
     - MRC_CTRL
     - RW
     - 0x0F
     - [3:0] BRANCH_EN, combining enable of branch 0 to 3 (release 1.2), [4] DROP_FADED (release 1.4)
   * - 0x040, 0x044, 0x048, 0x04C
     - FREQ0 to FREQ3
     - RO
     - 0
     - [23:0] current NCO frequency word of branch 0 to 3
   * - 0x050, 0x054, 0x058, 0x05C
     - BRANCH0 to BRANCH3
     - RO
     - 0
     - [8:0] OFFSET, [28:16] PEAK_METRIC
   * - 0x060
     - CARRIERS
     - RO
     - 0
     - [31:0] combined carriers delivered

All other addresses (0x038 to 0x03C, and 0x064 to 0xFFC) are unmapped. In release 1.1, 0x034 is unmapped too.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: CTRL
   :header-rows: 1
   :widths: 8 16 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - RUN
     - 1: the front writes into the buffers. 0: nothing is written, and the core drains what the buffers hold.
   * - 1
     - STD
     - 0: DVB-T, resampling ratio 9/16 (9.143 MS/s). 1: ISDB-T, ratio 1/2 (8.127 MS/s).
   * - 3:2
     - FFT_MODE
     - FFT size N: 0 for 2048, 1 for 4096, 2 and 3 for 8192. It is the FFT size in both standards.
   * - 5:4
     - GUARD
     - guard length Ng: 0 for N/32, 1 for N/16, 2 for N/8, 3 for N/4
   * - 6
     - FREQ_LOOP_EN
     - frequency loops on
   * - 7
     - TIME_LOOP_EN
     - slips, timing drift loops and branch offsets on
   * - 8
     - IDLE_EN
     - the clk_adc and clk_dsp domains may stop their clocks when idle
   * - 9
     - ALIGN_EN
     - branch offsets applied to the read positions. With 0 every offset is zero.

.. list-table:: LOOP_GAIN (each field a right shift, 0 to 15)
   :header-rows: 1
   :widths: 8 16 76

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - KP_F
     - proportional shift of the frequency loops (reset 1)
   * - 7:4
     - KI_F
     - integral shift of the frequency loops (reset 2)
   * - 11:8
     - KP_T
     - proportional shift of the timing drift loops (reset 3)
   * - 15:12
     - KI_T
     - integral shift of the timing drift loops (reset 4)

A branch is faded while its peak metric is below THRESHOLD. FREQ_INITb is a signed word in units of 16.254 MHz / 2^24
(0.969 Hz). The front starts every restart with it, and the loop controller adds its integrator and proportional term
to it in every update.

A write to any configuration register (CTRL, LOOP_GAIN, THRESHOLD, FREQ_INIT0 to FREQ_INIT3, MRC_CTRL) is sent to both the
clk_adc and the clk_dsp domain, each by its own transfer. The register itself changes at once and reads back the new
value. The written values reach both domains within 0.5 us of the write, whether a domain's clock runs or is woken by
the transfer. Each domain receives a snapshot of all configuration registers taken after the write, and the last
snapshot it receives holds the final values of all writes. The fields take effect as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Effect in the domains
   * - RUN, STD, FFT_MODE, GUARD
     - A domain that loads a snapshot in which any of these differ from its previous snapshot restarts. The front
       restarts its NCOs and resamplers and resets both ends of the four buffers, so writing starts again with start
       tag 2 and the aligner restarts when its end is released. The core restarts its correlator and loop controller
       (integrators, offsets, FADED, CLAMP, LOCKED, SYMBOLS.RESULTS and TIMING cleared). SYMBOLS.REF_TAG and the
       PEAK_METRIC fields keep their values until the next reference word and result.
   * - FREQ_LOOP_EN, TIME_LOOP_EN, LOOP_GAIN, THRESHOLD
     - from the next correlator result
   * - FREQ_INITb
     - in the loop controller from the next update, in the front at the next restart. With both loops off the front
       keeps its frequency word until a restart.
   * - ALIGN_EN
     - the aligner samples the offsets (or zero) in every slot, after the slot's reference read, and applies the last
       sample at the next reference mark. A value that arrives while the aligner waits for the sample that carries a
       mark first applies at the mark after it. With ALIGN_EN = 0 the loop controller also leaves the offsets, CLAMP
       flags and BRANCHb offset fields unchanged.
   * - IDLE_EN
     - at once. A domain stops its clock after 64 idle cycles.
   * - BRANCH_EN, DROP_FADED
     - clk_dsp only. A carrier takes the values that the clk_dsp copy holds in the cycle before its first beat issues,
       with the FADED flags of that cycle. The clk_adc domain does not receive them.

.. list-table:: MRC_CTRL
   :header-rows: 1
   :widths: 8 16 76

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - BRANCH_EN
     - bit K = 1: branch K's beats are combined. 0: they are taken and issued as usual but add nothing. Reset 0xF.
   * - 4
     - DROP_FADED
     - 1: a branch whose FADED flag is set is left out of combining as if its BRANCH_EN bit were 0, and rejoins once
       the flag clears. 0: the flags play no part. Reset 0 (release 1.4).

MRC_CTRL reads back the hclk register, which changes at once on a write. The clk_dsp copy that the combiner uses is
not visible, and it follows within 0.5 us of the write.

Interrupts
~~~~~~~~~~

.. list-table:: IRQ_STATUS
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Field
     - Set when
   * - 0
     - RESULT
     - the correlator has delivered a new result, whether or not a loop is on
   * - 1
     - FADED
     - the FADED flag of a branch has risen
   * - 2
     - OVERFLOW
     - a buffer has dropped a sample
   * - 3
     - CLAMP
     - the CLAMP flag of a branch has risen

A bit is set by hardware and cleared by writing 1 to it. Writing 0 leaves it unchanged. The events reach IRQ_STATUS with
the status snapshots, so several events of one kind between two snapshots set the bit once. ``irq`` is registered and
equals the OR of IRQ_STATUS AND IRQ_ENABLE one hclk cycle earlier.

Status registers
~~~~~~~~~~~~~~~~

Status registers are hclk copies of snapshots that the clk_adc and clk_dsp domains push whenever their status changes,
and once more before a domain stops its clock. A read never waits, never wakes a stopped domain, and may be up to
0.5 us old. The fields of one domain in one register come from one snapshot.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 16 76

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - FADED
     - per branch, the branch's peak metric was below THRESHOLD on its last result that was not ignored (evaluated
       only while a loop is on)
   * - 7:4
     - CLAMP
     - per branch, offset_b + raw_b lay outside plus or minus 192 on the last result that moved the branch's offset
       (evaluated only with TIME_LOOP_EN and ALIGN_EN)
   * - 11:8
     - OVERFLOW
     - per branch, sticky: the buffer has dropped a sample since the last front restart
   * - 12
     - LOCKED
     - the common timing error was zero on the last result
   * - 13
     - ADC_ON
     - the idle enable of the clk_adc gate is set, so the domain's clock runs in functional mode (1 also while the
       domain is in reset). The idle enable is held at 0 in test mode, where the OCC drives the gate, so the bit
       reads 0 there.
   * - 14
     - DSP_ON
     - the same for the clk_dsp gate

.. list-table:: Other status registers
   :header-rows: 1
   :widths: 14 8 16 62

   * - Register
     - Bits
     - Field
     - Meaning
   * - SYMBOLS
     - 15:0
     - RESULTS
     - correlator results since the last configuration restart or clk_dsp reset (wraps). A clk_adc reset does not
       clear it. It counts with the loops on or off, ignored results included.
   * - SYMBOLS
     - 22:16
     - REF_TAG
     - tag of the last reference word read by the aligner
   * - TIMING
     - 15:0
     - TIMING_ERROR
     - common timing error e_t of the last result, signed, in samples
   * - TIMING
     - 29:16
     - PEAK_POS
     - symbol position handed on for the summed metric's peak in the last result: L - 1 for a peak on L - 1 or next
       to it, or two slots after it while the metric at L - 1 lies within eight units of the peak, and otherwise
       the peak's position moved one slot toward L - 1 (specification, Metric and peak search). It loads
       together with TIMING_ERROR, so the two fields of a read always come from the same result. A restart of the
       core clears both to 0 until the next result.
   * - FREQb
     - 23:0
     - FREQ
     - the frequency word the front's NCO uses for branch b (signed)
   * - BRANCHb
     - 8:0
     - OFFSET
     - read offset of branch b in samples, signed, -192 to 192. The aligner takes it at the next reference mark.
   * - BRANCHb
     - 28:16
     - PEAK_METRIC
     - peak metric of branch b in the last result (unsigned), the metric of the kept peak itself, whatever position
       is handed on for it (specification, Metric and peak search)
   * - CARRIERS
     - 31:0
     - CARRIERS
     - combined carriers delivered since the last clk_dsp reset (wraps)


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Software write and hardware update of one register in the same hclk cycle
     - Only IRQ_STATUS has both. A bit that hardware sets in that cycle ends at 1, and every other bit written with 1
       clears. Configuration registers have no hardware update, and status registers ignore writes.
   * - IRQ_STATUS clear and set of the same bit in the same cycle
     - The set wins and the bit stays 1, so no event is lost. ``irq`` follows one cycle later.
   * - Read of IRQ_STATUS or a status register in the cycle in which a snapshot or a set lands
     - The read returns the value before the update.
   * - Write to IRQ_ENABLE
     - ``irq`` reflects the new enables one hclk cycle after the write lands.
   * - Configuration write while a transfer to a domain is outstanding
     - The register changes at once. The domain receives the latest values with the next transfer, which starts when
       the outstanding one is acknowledged. Intermediate values may never reach the domain, and writes less than
       0.5 us apart may arrive in one snapshot. The two domains receive their transfers independently, in no fixed
       order.
   * - Change of RUN, STD, FFT_MODE or GUARD while running
     - Each domain restarts when it loads the changed snapshot (see CTRL). Changes that cancel within one snapshot
       cause no restart, so software that wants a restart with unchanged settings clears RUN, waits 0.5 us and sets it
       again. The first window after the restart carries tag 2.
   * - Configuration write while a domain is stopped
     - The transfer wakes the domain, which loads the snapshot within 0.5 us of the write.
   * - Status read while a domain is stopped
     - Returns the snapshot that the domain pushed before it stopped, with no wait.
   * - Status read while a domain is in reset
     - Returns the last snapshot pushed before the reset until the domain pushes its first snapshot after the reset.
       ADC_ON and DSP_ON read 1.
   * - Status read while hclk is in reset, or just after it
     - The copies read 0 from the reset until their first load after it: a push whose toggle left before or during
       the reset, on the fourth hclk edge after hresetn rises, or else the answer to the reload request, within 0.5 us
       of hresetn rising. A read in the first cycle after the reset waits for ``hreadyout`` and returns the copy as
       it stands on the edge that completes it. Events carried by such a load are flagged in IRQ_STATUS.
   * - Loop update and restart in the front in the same cycle
     - The restart wins and the update is dropped.
   * - New branch offsets and a reference mark
     - Offsets become pending in every slot and take effect only at a reference mark, for that slot's data reads, so a
       window never tears. A mark that comes while the controller is writing a result's offsets may take the new
       offsets on some branches and the old ones on the others, each branch whole for the window.
   * - Buffer write and read of one word
     - Never at once. A sample is read only after its write pointer has crossed, and the full test holds back the
       write to the oldest position that may still be read, rd_common - 192, until rd_common has moved past it and
       crossed back to clk_adc.
   * - MRC_CTRL write, or a FADED flag change, while a carrier is partly issued
     - The carrier keeps the value it started with. Carriers whose first beat issues within 0.5 us after the write
       take the old or the new value, each whole, and once one has taken the new value every later one does too.
   * - MRC_CTRL write while clk_dsp is stopped (CTRL.IDLE_EN = 1)
     - The transfer wakes clk_dsp and the copy loads within 0.5 us. A carrier whose beats arrive with the wake-up can
       issue before the load and take the old value. Every carrier that starts after the load takes the new one.
   * - MRC_CTRL read right after a write
     - Returns the new value, although the combiner may still use the old one for up to 0.5 us.
   * - Combiner beat of branch K while branch K's previous beat waits
     - Not possible, since ready is low until the previous beat has issued.
   * - Carrier finished while the previous one still waits at the output
     - The finished carrier stays in the accumulator, no beat issues, and it moves to the output on the cycle after the
       handshake of the previous one. This includes a carrier whose last accumulate falls in the cycle of that
       handshake, so no beat issues in that cycle.


Reset behaviour per port
------------------------

No port accepts a transfer while the logic behind it is in reset. Each reset is asserted asynchronously and released
inside the block on the second rising edge of its domain's clock after the pin rises. Each reset pin must stay low for at least one period of its own clock: 15.4 ns for adc_rst_n, 8.2 ns for
dsp_rst_n and 16.7 ns for hresetn. Two pins whose low times overlap must overlap by at least 1 ns or not at all, and
overlapping resets of two domains clear the crossing between them, so that every copy there holds its reset values
until the sender's first transfer after the release, as at power-up.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Reset
     - Behaviour
   * - Tuner
     - adc_rst_n
     - Strobes are ignored during the reset and until the internal release. The first strobe after the release is
       captured, the front restarts, and the buffers start writing at the mark with tag 2.
   * - Tuner
     - dsp_rst_n
     - The port keeps capturing. Writing stops and restarts at the mark with tag T = tag_0 + 2.
   * - FFT
     - dsp_rst_n
     - ``fft_valid`` and ``fft_start`` are low during the reset. The first beat after it starts a window with tag T.
   * - FFT
     - adc_rst_n
     - Beats stop at once, because the buffers reset, and resume with the window with tag 2.
   * - Combiner inputs
     - dsp_rst_n
     - All ``mrc_inK_ready`` are low during the reset and until the clk_dsp configuration copy has made its first load,
       within 0.2 us of dsp_rst_n rising (release 1.2: on the sixth clk_dsp edge after it rises). A beat offered in the
       first cycle after the reset waits and is taken. Beats held inside at the reset are lost, and the combiner does
       not realign the branches, so the four sources must restart at a common carrier. The first carrier after the
       reset is combined under the BRANCH_EN and DROP_FADED values of that first load, with every FADED flag at 0,
       since the reset clears them. dsp_rst_n must stay low for at least one clk_dsp period (8.2 ns).
   * - Combiner output
     - dsp_rst_n
     - ``mrc_out_valid`` is low during the reset, and a carrier in flight is lost. CARRIERS restarts at 0.
   * - Combiner
     - adc_rst_n
     - no effect. The FADED flags keep their values, so with DROP_FADED = 1 a faded branch stays out until the loop
       controller's next update for it.
   * - Combiner
     - hresetn
     - MRC_CTRL returns to 0x0F. The clk_dsp copy keeps its value through the reset and takes 0xF and DROP_FADED = 0
       with the reset snapshot after the release, within 0.5 us of hresetn rising, after any transfer whose toggle
       left before hresetn fell. Every branch is combined from the next carrier that starts after that load, and
       carriers that start before it keep the old value. Handshakes and timing do not change.
   * - AHB-Lite
     - hresetn
     - ``hreadyout`` is low and ``hresp`` low, and no transfer is taken while the slave is in reset. The slave is
       released on the second hclk edge after hresetn rises, and ``hreadyout`` rises on the third, so a transfer
       started in the first cycle after the reset waits and then takes effect. ``irq`` is low during the reset.
   * - AHB-Lite
     - adc_rst_n, dsp_rst_n
     - The port keeps working. Status reads return the old copies until the reset domain's first snapshot.

With CTRL.IDLE_EN = 1 the combiner readys are also low while the clk_dsp clock is stopped, and they rise once it runs
again. The AHB port never stops.
