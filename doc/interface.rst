Interface
=========

Aspidiske-UPL is seen at two levels. The top level, ``upl_top``, is the block that chip integration places. The lane partition, ``upl_lane``, is hardened once and placed eight times inside it. Every figure on this page is a requirement that verification can check.

All times count rising edges of the named clock. "Cycle" alone means a ``clk_core`` cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 7 7 48

   * - port
     - dir
     - clock
     - side
     - layer
     - function
   * - ``clk_core``
     - in
     -
     - north
     - M5
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - async
     - north
     - M5
     - core reset, active low, synchronized inside; also stops the lane clocks and closes the clamps directly
   * - ``hclk``
     - in
     -
     - north
     - M5
     - AHB-Lite clock, at most 250 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - ``hclk``
     - north
     - M5
     - AHB-Lite reset, active low, asserted and released on ``hclk``
   * - ``gb_valid[7:0]``
     - in
     - ``clk_core``
     - south
     - M5
     - lane k's gearbox word is valid in this cycle
   * - ``gb_data[511:0]``
     - in
     - ``clk_core``
     - south
     - M5
     - lane k's word is bits 64k+63 to 64k; bit 64k is the first in time
   * - ``pb_lock[7:0]``
     - out
     - ``clk_core``
     - north
     - M5
     - lane k is locked (``res_lock`` of the lane through its clamp)
   * - ``pb_err_valid[7:0]``
     - out
     - ``clk_core``
     - north
     - M5
     - lane k checked one word in this cycle (``res_valid``)
   * - ``pb_err[7:0]``
     - out
     - ``clk_core``
     - north
     - M5
     - that word had at least one bit error (``res_err``)
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - north
     - M5
     - AHB-Lite slave inputs; ``hburst``, ``hprot`` and ``hmastlock`` are not used
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - north
     - M5
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - north
     - M5
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     -
     - north
     - M5
     - 1 during any scan test; makes the clamps transparent
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - north
     - M5
     - chains 0 to 7 are ``clk_core`` chains through all eight lanes; chains 8 and 9 hold the ``hclk`` registers

Each lane's gearbox pins stand directly under the lane's own gearbox pins and its pattern-block pins directly over its result pins, the pins of scan chains 0 to 7 stand over lane 0, and the clock, reset, AHB-Lite and remaining test pins are at the middle of the north edge.

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored. The RTL drives ``scan_out`` to 0 until the chains are stitched.

Lane partition ports
--------------------

Every port of ``upl_lane`` except ``clk_core`` and the scan ports is registered next to its pin inside the partition. An input is therefore acted on one cycle after it is sampled, and an output changes only on a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 7 49

   * - port
     - dir
     - side
     - layer
     - function
   * - ``clk_core``
     - in
     - north
     - M5
     - the partition's only clock, gated in the top by the power control
   * - ``rst_n``
     - in
     - north
     - M5
     - synchronous reset, active low, driven by the top's power control
   * - ``gb_valid``, ``gb_data[63:0]``
     - in
     - south
     - M5
     - gearbox word and its valid; bit 0 is the first in time
   * - ``cfg_lag_min[15:0]``, ``cfg_lag_max[15:0]``, ``cfg_threshold[15:0]``
     - in
     - north
     - M5
     - period search settings
   * - ``cfg_tolerance[6:0]``, ``cfg_lock_words[7:0]``, ``cfg_slip_words[7:0]``, ``cfg_slip_bits[6:0]``
     - in
     - north
     - M5
     - tracker and lock settings
   * - ``cfg_load``
     - in
     - north
     - M5
     - high for one cycle when the ``cfg_*`` settings have changed; the lane takes them one cycle later, and in every cycle of its reset
   * - ``cmd_learn``, ``cmd_check``, ``cmd_stop``
     - in
     - north
     - M5
     - one-cycle commands
   * - ``res_valid``
     - out
     - north
     - M5
     - one checked word in this cycle
   * - ``res_err``, ``res_err_bits[6:0]``
     - out
     - north
     - M5
     - that word had an error, and its number of bit errors (0 to 64)
   * - ``res_lock``
     - out
     - north
     - M5
     - lock state
   * - ``sts_state[2:0]``, ``sts_code[2:0]``
     - out
     - north
     - M5
     - lane state and last status code (tables below)
   * - ``sts_period[15:0]``, ``sts_min_count[15:0]``
     - out
     - north
     - M5
     - period P found by the last search and its mismatch count M(P)
   * - ``sts_search_cycles[23:0]``
     - out
     - north
     - M5
     - length of the last search in cycles, saturating
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - north
     - M5
     - scan; eight chains

The gearbox pins are spread along the south edge in bit order with ``gb_valid`` at the middle, and on the north edge the inputs take the west half, ``clk_core`` the middle and the outputs the east half, with each chain's ``scan_in`` and ``scan_out`` side by side across the whole edge.

Every lane output reaches the top through a clamp. All clamps hold their output at 0.

Lane states and codes
---------------------

.. list-table::
   :header-rows: 1

   * - ``sts_state``
     - name
     - meaning
   * - 0
     - IDLE
     - no pattern, nothing running
   * - 1
     - CAPTURE
     - writing the next 1,024 valid words into the capture buffer
   * - 2
     - SEARCH
     - period search running
   * - 3
     - LEARNED
     - a pattern of period P is held
   * - 4
     - CHECK
     - tracking and checking the live stream

.. list-table::
   :header-rows: 1

   * - ``sts_code``
     - name
     - set when
   * - 0
     - NONE
     - reset, or a LEARN command
   * - 1
     - FOUND
     - a search ended with a period
   * - 2
     - NO_PERIOD
     - a search ended without a period, or its lag range was empty
   * - 3
     - NO_PATTERN
     - CHECK refused: no pattern is held
   * - 4
     - PATTERN_ERRORS
     - CHECK refused: the pattern has M(P) above 0
   * - 5
     - STOPPED
     - a STOP command ended a capture, search or check

Commands and their outcome in each state:

.. list-table::
   :header-rows: 1

   * - command
     - IDLE
     - CAPTURE, SEARCH
     - LEARNED
     - CHECK
   * - LEARN
     - CAPTURE
     - CAPTURE, restarted
     - CAPTURE
     - CAPTURE
   * - CHECK
     - refused, NO_PATTERN
     - refused, NO_PATTERN
     - CHECK if M(P) = 0, else refused, PATTERN_ERRORS
     - ignored
   * - STOP
     - ignored
     - IDLE, STOPPED
     - ignored
     - LEARNED, STOPPED

LEARN sets the code to NONE and the period and minimum count to 0. If commands arrive in one cycle, LEARN is taken before CHECK and CHECK before STOP, and only one is taken. A refused command leaves the state unchanged.

A STOP that reaches the lane in the cycle in which its capture or search ends is taken (IDLE, STOPPED). A CHECK in that cycle is refused. At the end of a capture the search still starts, and at the end of a search the search's outcome stands in place of NO_PATTERN. From the bus, either order can occur.

Result timing
-------------

The error latency is the number of ``clk_core`` cycles from the cycle in which a word is at ``gb_data`` with its valid high to the cycle in which ``pb_err_valid`` and ``pb_err`` show that word's result. It is fixed at 5 in this design, against a limit of 7: one cycle each for the input register, three checker stages and the output register. The top adds only clamps and buffers. ``pb_err_valid`` is high for exactly one cycle for each checked word, in the order in which the words arrived.

AHB-Lite slave
--------------

The slave runs on ``hclk`` and is reset by ``hresetn`` directly, so a transfer in the first cycle after ``hresetn`` rises is served. It takes an address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only single 32-bit aligned transfers are supported (``hsize`` = 2, ``haddr[1:0]`` = 0). Bursts are served as a sequence of single transfers.

A transfer ends in one of four ways:

- OKAY with no wait state. This is the normal case.
- OKAY after wait states, only in the cases of the table below.
- ERROR, in two cycles: ``hreadyout`` low with ``hresp`` high, then ``hreadyout`` and ``hresp`` high. An address phase offered in the first ERROR cycle is not taken, because ``hready`` is low then. A write that ends in ERROR changes nothing.
- ERROR after wait states, when CORE_RESET rises while a write waits.

.. list-table:: Wait states and ERROR
   :header-rows: 1
   :widths: 35 15 50

   * - transfer
     - outcome
     - rule
   * - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
     - ERROR
     - any address, read or write
   * - write with a command bit to COMMAND of lane k, lane k not READY
     - ERROR
     - nothing is sent to the lane
   * - write to a setting of lane k, to PRELOAD, or to SNAPSHOT, while the ``clk_core`` side is in reset (STATUS.CORE_RESET = 1)
     - ERROR
     - the write would be lost in the crossing
   * - write to a setting of lane k while lane k's previous setting update is in flight
     - wait
     - the write completes once the update has been loaded in ``clk_core``
   * - write to PRELOAD while the previous PRELOAD update is in flight
     - wait
     - as for lane settings
   * - write with a command bit to COMMAND of lane k while lane k's previous command is in flight
     - wait
     - commands are never merged or dropped
   * - write to SNAPSHOT while SNAP_BUSY = 1
     - wait
     - the second snapshot starts after the first has ended
   * - read of a counter snapshot register while SNAP_BUSY = 1
     - wait
     - the read never returns a copy in progress

A transfer that meets an ERROR rule is answered with ERROR even if a wait rule also applies. An update, command or snapshot is in flight for at most 3 ``hclk`` cycles plus 3 ``clk_core`` cycles, so a wait lasts at most 4 ``hclk`` cycles at the nominal clocks. Reads of addresses that hold no register return 0 with OKAY, and writes to them or to read-only registers are ignored with OKAY. Write-pulse registers read as 0.

Register map
------------

Addresses are byte addresses. Fields not listed read as 0 and ignore writes. The access types are those of the hdl-registers VHDL code generator documentation (section Example): RW is read-write (``r_w``), RO read-only, and WP write-pulse (``wpulse``), which reads as 0 and gives a one-cycle pulse on each write. The lane arrays repeat one register group per lane, as the register arrays there do.

Global group
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 28 10 28

   * - address
     - register
     - access
     - field
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x55504C31
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - [7:0] LANES, [15:8] CORRELATORS
     - 8, N_CORR
     - lanes, and correlators per lane
   * - 0x008
     - POWER
     - RW
     - [0] CLAMP_EN, [1] LANE_RST
     - 1, 1
     - clamp request, lane reset request
   * - 0x00C
     - STATUS
     - RO
     - [0] SNAP_BUSY, [1] CORE_RESET, [2] CLAMP_ACTIVE, [15:8] READY
     - 0, 1, 1, 0
     - see below
   * - 0x010
     - SNAPSHOT
     - WP
     - [0] SNAP
     - 0
     - writing 1 copies all counters of all lanes
   * - 0x014
     - PRELOAD_LO
     - RW
     - [31:0]
     - 0
     - bits 31 to 0 of the value that CLEAR loads
   * - 0x018
     - PRELOAD_HI
     - RW
     - [15:0]
     - 0
     - bits 47 to 32 of that value

STATUS fields:

- SNAP_BUSY is set by an accepted SNAPSHOT write with SNAP = 1 and cleared when the copy has been made in ``clk_core`` and that has been seen in ``hclk``. It is 0 while CORE_RESET is 1.
- CORE_RESET is 1 while the ``clk_core`` side is in reset, as seen through a synchronizer.
- CLAMP_ACTIVE is 1 while the clamps hold the lane outputs, as seen through a synchronizer. It is 0 in test mode.
- READY[k] is 1 when lane k is out of reset and its settings and PRELOAD have been loaded since the last reset of either clock domain.

Lane arrays
~~~~~~~~~~~

Lane k (0 to 7) starts at 0x100 + 0x40 * k. Offsets:

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 30 10 28

   * - offset
     - register
     - access
     - field
     - reset
     - function
   * - 0x00
     - LAG_MIN
     - RW
     - [15:0]
     - 1
     - smallest lag searched; 0 counts as 1
   * - 0x04
     - LAG_MAX
     - RW
     - [15:0]
     - 32768
     - largest lag searched; values above 32768 count as 32768
   * - 0x08
     - THRESHOLD
     - RW
     - [15:0]
     - 0
     - largest M(L) that ends the search
   * - 0x0C
     - TRACK
     - RW
     - [6:0] TOLERANCE, [15:8] LOCK_WORDS, [23:16] SLIP_WORDS, [30:24] SLIP_BITS
     - 2, 16, 4, 8
     - tracker and lock settings
   * - 0x10
     - COMMAND
     - WP
     - [0] LEARN, [1] CHECK, [2] STOP, [3] CLEAR
     - 0
     - lane commands; CLEAR loads both counters with PRELOAD
   * - 0x14
     - STATE
     - RO
     - [2:0] STATE, [6:4] CODE, [8] LOCK, [9] READY
     - 0
     - lane state, last code, lock, READY[k]
   * - 0x18
     - PERIOD
     - RO
     - [15:0]
     - 0
     - P from the last search
   * - 0x1C
     - MIN_COUNT
     - RO
     - [15:0]
     - 0
     - M(P) from the last search
   * - 0x20
     - SEARCH_CYCLES
     - RO
     - [23:0]
     - 0
     - cycles spent in the last search
   * - 0x24
     - BITS_LO
     - RO
     - [31:0]
     - 0
     - snapshot of the bit counter, bits 31 to 0
   * - 0x28
     - BITS_HI
     - RO
     - [15:0] count bits 47 to 32, [31] WRAP
     - 0
     - snapshot, upper bits and wrap flag
   * - 0x2C
     - ERRORS_LO
     - RO
     - [31:0]
     - 0
     - snapshot of the error counter, bits 31 to 0
   * - 0x30
     - ERRORS_HI
     - RO
     - [15:0] count bits 47 to 32, [31] WRAP
     - 0
     - snapshot, upper bits and wrap flag

A COMMAND write with no bit set is ignored with OKAY. With several of LEARN, CHECK and STOP set, the lane takes only the first in that order. CLEAR may be combined with any of them.

STATE, PERIOD, MIN_COUNT and SEARCH_CYCLES are copies of the lane's status ports, carried to ``hclk`` as one group, so a read never mixes two lane states. A status change reaches these registers within 6 ``hclk`` cycles plus 4 ``clk_core`` cycles. While the clamps are active they read the clamp value, 0, apart from READY. Within one ``hclk`` cycle of CORE_RESET rising they read 0, and apart from READY they stay 0 until the lane's status next changes after the reset. LOCK follows ``res_lock`` through a synchronizer.

SEARCH_CYCLES is cleared when a search starts and counts while it runs. It keeps its value through LEARN and CAPTURE until the next search starts, and a STOP leaves the count reached.

Settings
--------

Each lane's four settings registers, and PRELOAD, live in ``hclk`` and are copied into ``clk_core`` shadow registers as one group. Every accepted write to a group starts an update, which loads the whole group into its shadow. A write to the group waits while the previous update is in flight, so the shadow never loads a value that is changing. The top raises the lane's ``cfg_load`` in the first cycle in which the shadow holds a new value, and the lane's settings follow two cycles after the shadow. A setting write and a later command write are at least one ``hclk`` cycle (4 cycles at the nominal clocks) apart, and both cross through two-flop synchronizers with one more register stage, so the command reaches the lane's pin at least 3 cycles after the shadow and 1 cycle after the lane has taken the setting. LAG_MIN, LAG_MAX and THRESHOLD take effect at the start of the next search. TOLERANCE takes effect with the tracker's next block, and LOCK_WORDS, SLIP_WORDS and SLIP_BITS when the lock and slip counters next restart (when CHECK is taken, after an error word, or a word with at most SLIP_BITS errors). Until the first error word of a check, the lock counts the LOCK_WORDS in effect when CHECK was taken.

After a reset of either clock domain, every group is loaded again from its ``hclk`` registers before READY rises, so the settings in use always equal the registers that software reads.

Counters
--------

Each lane has a 48-bit bit counter and a 48-bit error counter in ``clk_core``, on the always-on supply. In each cycle with ``res_valid`` of the lane at the top (after its clamp), the bit counter adds 64 and the error counter adds ``res_err_bits``. Both count modulo 2^48. A carry out of bit 47 sets that counter's sticky WRAP flag.

CLEAR, a lane command, loads both counters of that lane with PRELOAD and clears both WRAP flags. SNAPSHOT copies all sixteen counters and their WRAP flags in one ``clk_core`` cycle. Where these meet in one cycle, the outcome is:

- increment and CLEAR: CLEAR wins and that cycle's word is not counted.
- increment and SNAPSHOT: the snapshot holds the count before that cycle's word.
- CLEAR and SNAPSHOT: the snapshot holds the count before the CLEAR.
- a carry out of bit 47 and SNAPSHOT: the snapshot's WRAP flag is the one before that cycle.

A CLEAR written after a PRELOAD write loads the new PRELOAD, and a SNAPSHOT written after a CLEAR holds the cleared counts.

Counters and snapshots are reset by ``rst_core_n`` and keep their values while the lanes are powered down.

Power control
-------------

CLAMP_EN and LANE_RST are set at reset. Both reach ``clk_core`` through synchronizers. Each lane's clock runs while LANE_RST is seen as 0 and is stopped while it is seen as 1, and it runs in test mode. While LANE_RST is 1, and for 64 more cycles of the lane clock after it has been seen as 0, every lane is held in reset. The clamps are active while CLAMP_EN is 1 or a lane is held in reset, and never in test mode. READY falls while a lane is held in reset.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event, with LANE_RST first seen as 1 or 0 in cycle t
     - cycle
   * - last lane clock edge after LANE_RST is set
     - t + 1
   * - clamps active (with CLAMP_EN = 0 as well)
     - from t + 2
   * - clamps active, with CLAMP_EN = 1 in the same write and seen in cycle t as well
     - from t + 1
   * - first lane clock edge after LANE_RST is cleared, the lane reset asserted
     - t + 2
   * - lane reset released (``rst_n`` rises)
     - t + 66
   * - READY set in ``clk_core`` once the settings are loaded, and the clamps released if CLAMP_EN = 0
     - t + 70

A ``clk_core`` reset stops the lane clocks and, because the synchronized LANE_RST reads as 1 during it, keeps them stopped until LANE_RST is seen as 0 after the reset. The lanes then pass the sequence above. ``rst_core_n`` itself stops every lane clock and closes every clamp while it is low, without a clock edge. The lane clock pulse under way when it falls is completed, and ``pb_lock``, ``pb_err_valid`` and ``pb_err`` fall to 0 without a clock edge, within one ``clk_core`` period less their 550 ps budget, so the pattern block's first capture that would have repeated a lane's last result reads 0. After ``rst_core_n`` rises, the synchronized reset keeps the lane clocks stopped until the power control has cleared their enables, so a lane clock starts again only with the lane held in reset. A pulse of ``rst_core_n`` must last its minimum length (Specification, Resets), and what a shorter one does is given in the specification (Specification, Short pulses).

An ``hresetn`` sets CLAMP_EN and LANE_RST at the next ``hclk`` edge. Its own ``clk_core`` synchronizer also resets the power control's LANE_RST synchronizer to 1, so LANE_RST is seen as 1 no later than the third ``clk_core`` edge after the fall of ``hresetn`` (the fourth if the fall meets the synchronizer's set-up window at the first), with no ``hclk`` edge needed. From there the lane clocks stop and the clamps close as in the table above. The lanes are reset again when LANE_RST is cleared.

Software powers the lanes down by writing CLAMP_EN = 1 and LANE_RST = 1, reading STATUS until CLAMP_ACTIVE = 1, and then having VDDL turned off. After VDDL is back, it writes POWER = 0 and waits for READY. The top's outputs and counters never depend on VDDL while CLAMP_ACTIVE = 1.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - setting write while that lane's update is in flight
     - the write waits; the lane then works with the last value written
   * - SNAPSHOT while SNAP_BUSY
     - the write waits, then starts a new snapshot
   * - snapshot and counter increment or CLEAR in one cycle
     - as listed under Counters
   * - command to a lane that is not READY
     - ERROR; nothing is sent
   * - two commands to one lane
     - the second waits until the first has been delivered; both take effect in order
   * - checker and tracker read requests for one capture-buffer bank
     - the checker wins; the tracker waits and never delays a checked word
   * - capture write and any read in one bank
     - cannot happen: learning and checking never run together in one lane
   * - ``rst_core_n`` and a transfer
     - setting, PRELOAD, SNAPSHOT and command writes get ERROR while CORE_RESET = 1; reads are served
