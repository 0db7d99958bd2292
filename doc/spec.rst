Aspidiske-UPL specification
===========================

Aspidiske-UPL is the user-pattern learner of an eight-lane BERT ASIC. Each lane learns an unknown repeating bit stream from the SerDes gearbox, finds the stream's period, and then checks every live bit against the learned pattern. Errors are counted in 48-bit counters that software reads over AHB-Lite.

The block is built in ASAP7 at 1.0 GHz as a strip between the SerDes row (south) and the pattern block (north). The eight lanes are one hardened partition, ``upl_lane``, placed eight times on the switched supply VDDL. The top level, ``upl_top``, is on the always-on supply VDD and holds the AHB-Lite slave, the counters, the clock-domain crossings and the isolation clamps. Ports, registers and their timing are given in the interface document (Interface). This document gives the function, the structure and the budgets.

Lane function
-------------

Capture buffer
~~~~~~~~~~~~~~

A lane holds 65,536 bits as 1,024 words of 64 bits in four banks of 256 words. Word w lies in bank w mod 4 at row w / 4 (integer division). Bit j of the buffer is bit j mod 64 of word j / 64, so bit 0 of a word is the earliest bit in time. Each bank is one 256x64 single-port SRAM (``fakeram_256x64``) behind the wrapper ``upl_sram``. A bank serves one read or one write in a cycle.

Learning
~~~~~~~~

LEARN starts a capture. The lane writes the next 1,024 words that arrive with ``gb_valid`` high into words 0 to 1,023 in arrival order and then starts the period search.

For a lag L the mismatch count is

   M(L) = number of j in 0 to 32,767 for which bit j differs from bit j + L.

The search takes the settings LAG_MIN, LAG_MAX and THRESHOLD at its start, with LAG_MIN = 0 read as 1 and LAG_MAX above 32,768 read as 32,768. The period P is the smallest L from LAG_MIN to LAG_MAX with M(L) at most THRESHOLD. The lane reports P and M(P) and goes to LEARNED with code FOUND. If no lag qualifies, or LAG_MIN is above LAG_MAX, the lane goes to IDLE with code NO_PERIOD.

The pattern is bits 0 to P - 1 of the buffer. M(P) above 0 means that the capture holds bit errors, which would be learned into the pattern, so a CHECK command on such a pattern is refused with PATTERN_ERRORS and the stream must be captured again.

Note that P is a multiple of the stream's true period if LAG_MIN is above the true period. Every round of such a pattern ties, because every block fits several phases that give the same expected bits, and the tie walk accepts one of them after W rounds (see Tracking).

Search engine
~~~~~~~~~~~~~

The lane has N_CORR correlators (parameter, 4 to 12; 12 in this design). Lags are searched in groups of N_CORR consecutive lags L0 to L0 + N_CORR - 1, starting with L0 = LAG_MIN. A group streams the 512 reference words 0 to 511 and the lagged words from L0 / 64 onward, one of each per cycle. The lagged window is three words wide and is funnel-shifted once per cycle by L0 mod 64, and correlator k takes its 64 bits at offset k in the shifted window, so it compares the reference word with bits 64r + L0 + k onward. Each correlator XORs its 64 pairs, counts the ones in a pipelined adder tree and accumulates a 16-bit count.

After the last word of a group, the lowest lag of the group whose count is at most THRESHOLD ends the search. Otherwise the next group starts at L0 + N_CORR. In the last group, correlators whose lag lies above LAG_MAX are masked. No read goes past word 1,023; window bits beyond it are read as 0 and are used by no unmasked correlator.

The two streams read two banks in each cycle. Lagged word L0 / 64 + s is read in slot s of the group, and reference word r in slot r + 2, or in slot r + 1 when (L0 / 64) mod 4 is 2, so the two reads never address the same bank. The search runs alone in the lane, so it is never delayed by another requester. A group takes 514 slots, and the next group's reads start in the slot after the last one while the previous group's counts are still being summed and compared. If that group finds the period, the later group is cancelled. The search therefore compares 512 x 64 x N_CORR / 514 pairs per cycle, 99.6% of 64 x N_CORR. A full search over 32,768 lags at N_CORR = 12 takes 2,731 groups, about 1.40 M cycles. When no period is found, the period and minimum count read 0. A search that ends in its G-th group spends exactly 514 G + 15 cycles in SEARCH, with or without a period, and one with an empty lag range spends 3. SEARCH_CYCLES reports it.

Checking
~~~~~~~~

In CHECK the lane compares every live word with the pattern at the live stream's phase. Because the captured stream repeats, the 64 expected bits at phase ph (0 to P - 1) are buffer bits ph to ph + 63, and the phase of the next word is (ph + 64) mod P. The checker keeps buffer words 0 to 2 in registers, loaded when CHECK starts. Every window after a wrap lies in them, so the checker reads at most one buffer word per checked word, and none while P is 128 or less. It reads two words only in the one cycle after a new phase has been taken over.

The checker prefetches expected words a fixed distance of K = 8 words ahead of the live stream into a FIFO. Each valid live word removes one expected word and starts the fetch for the word K places later. The FIFO covers the read latency, so a live word never waits.

The live word is XORed with its expected word. The result gives ``res_err`` (any bit wrong) and ``res_err_bits`` (the number of wrong bits, 0 to 64). ``res_valid`` is high for each live word from the first confirmed phase onward, in LOCKED state or not. Words before the first confirmed phase of a check are not counted.

Tracking
~~~~~~~~

The tracker finds the phase of the live stream in the pattern, first when CHECK starts and again after a slip or recurring errors (Lock and slip), while the checker goes on counting at the old phase. A live word matches phase c if it differs from the window at c in at most TOLERANCE bits.

1. The tracker stores a block of B = 16 consecutive valid live words. Word i of the block lies at phase c + 64 i mod P if word 0 lies at c.
2. It scans every candidate phase c from 0 to P - 1, 16 candidates per step, against word 0. Each step reads a window of two buffer words, which it may fetch in different cycles.
3. For each candidate that matches word 0, it tests words 1 to 15 at their phases. A candidate that matches all 16 words fits the block.
4. At the end of a round the tracker accepts the fitting candidate with the lowest total of differing bits over the block, if no other fitting candidate has the same total. At TOLERANCE 0 this is the rule of exactly one fitting candidate. A tie for the lowest total goes to the tie walk (below), which may accept one of the tied candidates. Otherwise, and with no fitting candidate, the tracker takes a new block, placed as below, and starts again.
5. An accepted phase is confirmed on a second block of 16 live words taken after the round, at the phases predicted from the first. If all 16 match, the phase is handed to the checker. Else the tracker starts again with a new block from the next valid live word.

A block of 16 words covers 1,024 bits, so it spans the whole pattern for P up to 1,024, and a pattern that repeats a 64-bit stretch, or whose words all repeat (a slow square wave), has exactly one phase with the lowest total on an error-free link. For longer patterns a block can fit more than one phase with the same total if a stretch of over 1,024 bits repeats, as it does inside a long run of one word. After a round that accepts nothing, the tracker therefore waits for the first valid live word whose phase lies 897 to 960 bits after that of the previous block's first word, modulo P, and starts the next block there. Successive blocks overlap by at least 64 bits, so a change between any two neighbouring bits of the pattern lies inside one of the blocks of P / 897 + 3 consecutive rounds. The wait is at most P / 64 + 1 words, so an error word in the first block after a slip costs one failed round and up to P / 64 + 1 words.

A pattern in which a stretch of 1,024 bits occurs at more than one place ties in the rounds whose blocks lie in that stretch, and in a pattern such as a word A repeated 20 times, a word B, A repeated 21 times and B again (P = 2,752) every round ties. The tie walk resolves such ties over a whole period. The tracker holds one tied candidate as its hypothesis, named by its offset, the difference between its phase and the phase of the same live word under a reference hypothesis that the tracker steps along with the live stream. The offset is the same for every live word, so it names one phase of the stream across rounds. At the first tie of a search the reference is the phase of that round's first word, and the hypothesis is the first tied candidate in scan order. At each later tie:

- if the hypothesis is among the tied candidates, it has survived one more round, and after W = floor(P / 1,024) + floor(P / 8,192) + floor(P / 16,384) + 3 survived rounds in a row it is accepted as if the round had accepted it;
- otherwise the hypothesis moves to the tied candidate whose offset comes next after the old one's in increasing order, wrapping round at P, and that round is its first survived round.

A round with no fitting candidate restarts the count of survived rounds with the same hypothesis. A round that accepts, a slip and the start of a search end the walk.

On an error-free link the true phase has a total of 0 in every block, so every tied candidate matches its block exactly and the true phase is tied in every round. The hypothesis moves forward in offset order and the true offset is tied in every round, so the walk reaches the true phase before it could pass it. W rounds in a row take blocks that overlap and cover at least 1,024 + 897 (W - 1) consecutive bits, more than P, and a candidate that matches them all exactly is the true phase, because P is the least period. Every other hypothesis therefore fails within W rounds, and the lane accepts the true phase within (m + 1) W rounds of the first tie, where m is the number of other phases at which some stretch of 1,024 bits of the pattern also occurs. For the pattern above W is 5 and m is 20, so the bound is 105 rounds, and the reference model locks in 5 to 9 rounds from each start phase.

A TOLERANCE above 0 lets a phase next to the true one fit a block when the pattern changes slowly, as a square wave does. The lowest total still singles out the true phase, because only it matches every word exactly on an error-free link.

A round takes about P / 16 steps, that is 2,048 to 4,096 cycles at P = 32,768, plus the tests of matching candidates. Scanning, testing and confirming use stored words, so the tracker never needs a read in a fixed cycle and never delays the checker.

The hand-over gives the checker the phase of the word K places after the next live word. The words already in the checker's FIFO are still checked at the old phase and the next word at the new one, with no word left unchecked.

Lock and slip
~~~~~~~~~~~~~

The lane counts as locked (``res_lock`` = 1) after LOCK_WORDS consecutive checked words with no error. A slip is declared when SLIP_WORDS consecutive checked words each carry more than SLIP_BITS errors. The lock is then cleared and the tracker searches again while the checker keeps counting at the old phase. After the new phase is taken over, the lock rises again after LOCK_WORDS error-free words. After a slip the lock stays cleared and no further slip is declared until the first word checked at the newly taken-over phase, and LOCK_WORDS counts from that word. The block that the tracker takes after a slip holds only words that arrived after it. A LOCK_WORDS or SLIP_WORDS of 0 is read as 1. Only a slip, STOP, LEARN or a reset clears the lock, so ``res_lock`` is 0 outside CHECK. It changes in the cycle after the result of the word that sets or clears it, or after the hand-over that declares a slip (below). ``res_err`` is 0 in a cycle without ``res_valid``.

A slip of a pattern of long runs puts its errors into isolated words, or leaves only a few bits wrong in a word, so the rule above may never see it. Such errors recur, because a wrong phase gives the same error bits every time the phase comes round, so the checker also watches for errors that recur. It keeps the error bits of one checked word and compares them with the word checked Q = P / gcd(P, 64) words later, which is at the same phase. A difference ends the watch, and the next error word, that word included, starts a new one. A watch also ends at a slip and at the first word checked at a newly taken-over phase. When the bits have recurred unchanged in 8 successive periods, the tracker searches again while the lock and the count go on. If it confirms the checker's own phase, as it does for an error that belongs to one place in the pattern, the search ends and nothing changes. If it confirms another phase, it weighs the two phases over one whole pattern period (below) and hands the new phase over only if it has fewer wrong bits than the checker's. The checker then takes that phase over, and the slip is declared at the hand-over with the lock cleared as above. Otherwise the search ends and nothing changes, as for a distortion that moves one edge of a slow square wave by a bit, which leaves the phase next to the learned one exactly as good.

The weighing counts, for both phases, the differing bits of the same live bits, and those bits take exactly P consecutive bits of the pattern at the new phase, so each bit of the pattern is counted once under each phase. Each of its blocks is 16 consecutive valid live words. The first block starts with the next valid live word. Each later block starts with the first valid live word that holds the pattern bit after the last one counted, from that bit on, which comes within P / 64 + 1 words, and the last block stops at the P-th bit. A block counts 961 to 1,024 bits, so the weighing takes at most P / 961 + 2 blocks. Each block waits up to P / 64 + 1 words for its first word, and the weighing takes about 20,000 cycles at P = 32,768. A slip, STOP or a reset during the weighing ends it without a hand-over.

A 64-bit error word with k wrong bits recurs in a random word at a bit error ratio b with probability b^k (1 - b)^(64 - k), at most 0.0058 (k = 1, b = 1/64). Random errors therefore start a search less than once in 10^17 watches, and even then the search confirms the checker's phase. At b = 10^-3 a slip is seen after about 13 periods on average. At 10^-2 that grows to several hundred periods, because most of the 9 words carry a random error as well, while a slip that leaves more than SLIP_BITS errors in SLIP_WORDS consecutive words is still declared at once.

Bank scheduler and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each requester presents, for each bank, a request with a row and a tag. The bank scheduler takes this cycle's requests and decides all four bank grants in one cycle. The grant returns to the requester in the same cycle, and the address, enable and write data are registered at the SRAM pins. The order of priority is:

1. the checker, because it must keep up with live data;
2. capture writes;
3. the tracker;
4. the search streams.

Learning and checking never run together in one lane, so the checker competes only with the tracker, and capture and search only with nothing. Each read's requester and tag travel with it through the SRAM stage. The crossbar registers each bank's read data with them at the SRAM's pins, so a read granted in cycle t returns in cycle t + 3 to the requester that made it.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cycles
   * - input registers (gearbox, settings, commands)
     - ``upl_lane``
     - 1
   * - lane control and status
     - ``upl_lane_ctrl``
     -
   * - capture
     - ``upl_capture``
     - 1 to the bank pins
   * - bank scheduler
     - ``upl_bank_sched``
     - 1 to the bank pins
   * - bank crossbar
     - ``upl_crossbar``
     - SRAM + 1
   * - search engine and correlators
     - ``upl_search``, ``upl_correlator``
     - 4 to 6
   * - checker
     - ``upl_checker``
     - 3, fixed
   * - tracker
     - ``upl_tracker``
     - background
   * - output registers
     - ``upl_lane``
     - 1

The error latency from ``gb_data`` to ``res_err`` is 5 cycles (Interface, Result timing).

Top function
------------

The top holds, for every lane, a register array in ``hclk`` with its own read multiplexer, the settings shadows, the command crossing, the status crossing, the counters and the clamps. The AHB-Lite slave and the global group sit at the centre. The registered address is broadcast along the north channel, and the lanes' read data are combined in an AND-OR chain, so only 32 read wires reach the centre.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - direction
     - scheme
   * - settings (per lane, and PRELOAD)
     - ``hclk`` to ``clk_core``
     - held registers, loaded on a synchronized update toggle; acknowledged by a toggle
   * - commands
     - ``hclk`` to ``clk_core``
     - held command code, delivered on a synchronized toggle as one-cycle pulses; acknowledged by a toggle
   * - snapshot
     - ``hclk`` to ``clk_core`` and back
     - toggle; the done toggle clears SNAP_BUSY, and snapshot reads wait while it is set
   * - lane status group
     - ``clk_core`` to ``hclk``
     - held copy and a synchronized toggle, acknowledged
   * - LOCK, READY, CORE_RESET, CLAMP_ACTIVE
     - ``clk_core`` to ``hclk``
     - two-flop synchronizer
   * - CLAMP_EN, LANE_RST
     - ``hclk`` to ``clk_core``
     - two-flop synchronizer
   * - ``hresetn``
     - to ``clk_core``
     - two-flop reset synchronizer, resets the ``clk_core`` ends of every handshake and the power control's LANE_RST synchronizer
   * - ``rst_core_n``
     - to ``clk_core`` and ``hclk``
     - two-flop reset synchronizer in each domain; its ``hclk`` copy (CORE_RESET) resets the ``hclk`` ends of every handshake and masks their in-flight state from the cycle it rises, because a toggle cleared in ``clk_core`` can return at that edge

Synchronizers stand behind the wrapper ``upl_sync``.

Resets
------

Every register is reset synchronously, because the kit's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - reset
     - clears
     - minimum length
     - effect on the other domain
   * - ``hresetn``
     - the AHB-Lite slave, all ``hclk`` registers (settings to their reset values, POWER to CLAMP_EN = 1 and LANE_RST = 1)
     - 4 ``hclk`` cycles
     - its synchronized copy clears the ``clk_core`` ends of every handshake and sets the power control's LANE_RST synchronizer, so the lane clocks stop with no ``hclk`` edge needed (Interface, Power control). LANE_RST = 1 then holds the lanes in reset. Every settings group is loaded again after it.
   * - ``rst_core_n``
     - all ``clk_core`` registers of the top: counters, snapshots, shadows, power control; the lane clocks stop, and the lanes are reset once their clocks run again
     - 16 ``clk_core`` cycles and 4 ``hclk`` cycles, whichever is longer
     - its synchronized copy clears the ``hclk`` ends of every handshake, sets CORE_RESET, and makes setting, PRELOAD, SNAPSHOT and command writes end in ERROR. Every settings group is loaded again after it.
   * - lane reset (``rst_n``)
     - the whole lane
     - 64 lane clock cycles after LANE_RST is seen as 0
     - READY[k] is 0 and the clamps are active while it lasts. The lane clock is stopped while LANE_RST is seen as 1

The minimum lengths cover the two-flop synchronizers into the other domain and the release of every handshake, with one cycle of margin in each. They are counted in cycles of running clocks, which the chip must provide while the reset is low (Integration notes, Resets). A reset shorter than its minimum length is not supported. No port accepts a transfer while the logic behind it is in reset: AHB-Lite transfers are served from the first ``hclk`` edge after ``hresetn`` rises, lane commands need READY, and the partition ignores its inputs during ``rst_n``.

Power domains
-------------

VDDL feeds the eight lanes and is switched off by the board whenever no user pattern is in use. VDD feeds the top and stays on. Both run at 0.7 V. Every lane output passes a clamp (a kit AND2 gate behind the wrapper ``upl_clamp``) placed in the top's rows of the north channel, next to the lane's output pins. The clamp enable comes from the top's power control (Interface, Power control). The UPF in ``upf/`` describes both domains and the clamps.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk_core`` 1.0 ns, ``hclk`` 4.0 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``learner_off`` (top)
     - as ``func``
     - as ``func``, and the clamp enable active
   * - ``shift``
     - ``clk_core`` and ``hclk`` at 10 ns on their ports
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Timing is signed off at SS (0.63 V, 100 C) and FF, with 5% on-chip variation on cells and nets and 10% on the SRAMs, which have a typical view only. Full scan uses mux-D scan flip-flops in chains of one clock. The lane has eight chains. At the top, each ``clk_core`` chain runs through the same chain of all eight lanes in turn and through the clamps, and the ``hclk`` registers have chains of their own. Clock gates are the kit's ICG behind the wrapper ``upl_clock_gate``.

Clock gating
~~~~~~~~~~~~

Registers that hold their value in most cycles are clocked through a clock gate, one gate for each group of registers that share a load condition. The gate's enable is that load condition, including the group's synchronous reset, so every register takes the same values as it would behind an enable multiplexer. The test enable is ``scan_en``. Pipelines, one-cycle pulses, synchronizers and groups of fewer than 4 bits are clocked directly.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - module
     - registers (gates)
     - enable
   * - ``upl_lane``
     - settings registers at the pins, 78 bits
     - ``cfg_load`` as registered at its pin, or the lane reset
   * - ``upl_lane``
     - ``sts_state`` and ``sts_code``; ``sts_period`` and ``sts_min_count``; ``sts_search_cycles`` (3)
     - a registered copy of the load condition of the source registers in ``upl_lane_ctrl``, so each copy loads one cycle after its source
   * - ``upl_lane_ctrl``
     - state and code
     - reset, a LEARN, CHECK or STOP command, the end of the capture, or the end of the search
   * - ``upl_lane_ctrl``
     - period and minimum count
     - reset, LEARN, or a search that found its period
   * - ``upl_lane_ctrl``
     - search length, 24 bits
     - reset, search start, or a search cycle below saturation
   * - ``upl_capture``
     - word count, 10 bits
     - reset, start, abort, or capture running
   * - ``upl_checker``
     - pattern words 0 to 2 (3)
     - the read of that word returns
   * - ``upl_checker``
     - expected word store, one gate per slot (8)
     - a prefetched word is written to that slot
   * - ``upl_tracker``
     - returned word and its tag
     - a tracker read returns
   * - ``upl_tracker``
     - word queue, one gate per entry (4)
     - a word enters or moves up into that entry
   * - ``upl_tracker``
     - block of live words
     - a live word is taken into the block
   * - ``upl_search``, ``upl_correlator``
     - reference and lagged streams, and each correlator's compare, count and accumulator (1 and 12)
     - a search is running
   * - ``upl_lane_regs``
     - LAG_MIN, LAG_MAX, THRESHOLD, TRACK, one gate each (4 per lane)
     - ``hresetn``, or an accepted write to that register
   * - ``upl_global_regs``
     - PRELOAD_LO, PRELOAD_HI (2)
     - ``hresetn``, or an accepted write to that register
   * - ``upl_settings_cdc``
     - settings shadow, 78 bits per lane and 48 for PRELOAD
     - the ``clk_core`` reset, or a load of the update
   * - ``upl_top``
     - PRELOAD copies for the middle and upper counter segments (2)
     - the PRELOAD shadow's new-value flag, and that flag one cycle later
   * - ``upl_command_cdc``
     - command code, 4 bits per lane
     - the ``hclk`` end's reset, or a command write
   * - ``upl_status_cdc``
     - held status group in ``clk_core``, 62 bits per lane
     - reset, or a change being sent
   * - ``upl_status_cdc``
     - status group in ``hclk``, 62 bits per lane
     - reset, or a copy being taken
   * - ``upl_counter``
     - count segments, one gate each, the upper one with WRAP (3 per counter)
     - reset, CLEAR for that segment, or a word (lowest segment) or a carry into the segment
   * - ``upl_counter``
     - snapshot segments, one gate each (3 per counter)
     - reset, or SNAPSHOT for that segment
   * - ``upl_power``
     - release counter, 7 bits
     - reset, a lane reset request while the count is not 0, or a cycle with every lane clock enable register set before the count ends

Each lane's settings shadow has a new-value flag beside it, set in the first cycle in which the shadow holds a newly loaded value (its reset value included). The flag drives the lane's ``cfg_load`` pin, and the lane loads its settings registers in the second cycle after the shadow. The lane also loads them in every cycle of its reset, which is how it takes them after power-up.

Lane clocks
~~~~~~~~~~~

Each lane's ``clk_core`` pin is driven by a clock gate of its own in the top (``g_lane[k].u_lane_clock_gate``). Its test enable is ``test_mode``, so every lane clock runs during scan shift and capture. Its enable comes from the power control (``upl_power``) and is the lane's enable register ANDed with ``rst_core_n`` and with the synchronized ``clk_core`` reset inverted. The register is cleared by the ``clk_core`` reset and follows the synchronized LANE_RST request inverted. The synchronizer of that request resets to "request asserted", so a ``clk_core`` reset alone never lets a lane clock pulse while LANE_RST is 1. The synchronized ``hresetn`` resets it as well, because LANE_RST itself is set only at an ``hclk`` edge, and at power-on ``hclk`` can start after ``rst_core_n`` has risen. An ``hresetn`` therefore stops the lane clocks through its own ``clk_core`` synchronizer. The release counter of the power control counts cycles in which every lane's enable register is set. Outside a ``clk_core`` reset a lane clock edge follows each such cycle, so the 64 cycles of lane reset are 64 edges at every lane. The timing seen at the registers is given in the interface document (Interface, Power control).

While ``rst_core_n`` is low, the enable of every lane clock gate is low, from power-on and with no ``clk_core`` edge needed. The register alone cannot do this, because the kit's flip-flops have no asynchronous reset: it comes up at random and is cleared only by the synchronized reset, two or three edges later (review finding G1). ``rst_core_n`` therefore enters each gate's enable directly. It also enters each lane's clamp enable, so that a lane stopped in mid-operation does not go on showing its last outputs to the pattern block (review finding G2). The gate's latch is open while ``clk_core`` is low, so a fall of ``rst_core_n`` while the clock is high leaves the pulse under way whole and stops the next one, and a fall while the clock is low stops the next pulse.

After ``rst_core_n`` rises, the synchronized reset holds the gates closed until the enable registers are clear, so the rise of a pulse that has reached the synchronizer's second stage never opens a gate. The registers are cleared by the third ``clk_core`` edge after the fall, and the synchronized reset lasts until the second edge after the rise. A lane clock therefore starts again only from its register, in the low phase before a rising edge, with the lane held in reset for 64 edges, and its first pulse is whole.

Short pulses
~~~~~~~~~~~~

A pulse of ``rst_core_n`` shorter than its minimum length (Resets) is not supported. What it does to the lane clocks depends on how many rising ``clk_core`` edges it spans, because the reset synchronizer takes the fall at the first edge and passes it on at the second. Edges are counted from the first one that meets the fall with set-up margin. An edge that meets the fall inside the synchronizer's set-up window can miss it, so a pulse whose fall lies in that window can act as one that spans an edge fewer. Every pulse longer than two cycles and that window spans two edges counted in this way.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - pulse
     - lane clocks
   * - spans no rising edge
     - the synchronizer misses it. The lane clocks stop for the length of the pulse, and the lanes go on with no reset.
   * - spans one rising edge
     - the gates open again at the rise. Each lane takes one clock edge with its reset still released, as after a missed pulse, and is then stopped and reset by the synchronized reset.
   * - spans two rising edges or more
     - the gates stay closed until the enable registers are clear, and the lane clocks start again through the power control's sequence, with the lanes in reset.

The clamps close at the fall of every pulse. Their enable registers are set by the synchronized reset at the edge after it asserts, which is the third edge after the fall, counted as above. A pulse that rises before that edge, one shorter than about three cycles, opens the clamps again from its rise until that edge, so the pattern block can capture each lane's last result in that time, where a reset of the minimum length gives 0. After a pulse that the synchronizer misses the clamps simply open again at the rise. The clamps leave out the synchronized reset because it would add a path from the synchronizer across the strip to the pattern-block ports.

The first two rows remain open (review finding G3). A fix for the second would need the synchronizer's first stage in the gate enable, which would break the two-flop synchronizer that the sign-off check of the crossings requires. The first row also holds a pulse that the gates see and the synchronizer misses, because in the layout they sample ``rst_core_n`` at different instants of the cycle. The third row is checked with every lane checking, at pulses of 2, 2.5 and 3 cycles and four phases of ``clk_core``, on the RTL and the top's final netlist (Integration notes, Checks). These simulations have no set-up window, so they do not show a fall that an edge misses.

The ``hclk`` side sees a short pulse only if its own synchronizer takes it. A pulse that it misses resets the ``clk_core`` side alone, and the integration notes give what that leaves behind and what software must then do (Integration notes, Resets).

Gate glitch
~~~~~~~~~~~

A fall of ``rst_core_n`` inside the latch's setup and hold window around a rising ``clk_core`` edge can leave the latch between states and shorten that one pulse (review finding G4). Any gate that stops a clock without a clock edge has such a window. The same fall closes the clamps, and each lane is held in reset for 64 edges once its clock runs again (Interface, Power control), so such a pulse changes nothing that is used.

Floorplan
---------

The block is a strip between the SerDes row (south) and the pattern block (north). Sizes below come from the first synthesis at full size and the placed layouts of both levels.

A lane synthesizes to 25,812 cells (6,250 registers) and 6,660 um2 with its four SRAMs (4 x 702 um2). Each correlator adds about 340 cells, so twelve, the most accepted, bring the lane nearest its planned 26,000 cells. After the scan swap its cells and SRAMs take 7,173 um2, which at the required 53% utilization and 1.2:1 make a core of 127.4 x 105.8 um, and with a 1.08 um margin the lane is 129.5 x 108.0 um. The four SRAMs (16.72 x 42.0 um) stand in one row along the north edge as two mirrored pairs. Each pair faces its pins (all on the SRAM's west edge, M4) across a shared 10 um channel, and the crossbar registers sit at the mouths of those channels with the correlators, checker and tracker below them. Each SRAM has a 2 um halo. SRAMs block M1 to M4 and the lane's grid holds M6, so lane signals cross the SRAMs north to south on M5. The gearbox pins are on the south edge and all other lane pins on the north edge.

.. list-table::
   :header-rows: 1

   * - region
     - size
   * - lanes, eight in one row
     - 129.5 x 108.0 um each
   * - channels between lanes and at the east and west edges
     - 10.42 um (10.37 um at the west edge)
   * - north channel (the top's own logic, clamps, counters, register arrays)
     - 11.9 um (40 rows and the core margin)
   * - south channel (gearbox input buffers)
     - 5.1 um
   * - die
     - 1,130.1 x 125.0 um, 9.0 to 1

The width is 8 x 129.5 um of lanes plus nine channels, and the height is one lane plus the north and south channels. The top's own logic synthesizes to 14,813 cells against the routed lane's views (4,466 registers and 640 clamps), which with scan and taps fills about a fifth of the channel rows. Each lane's clamps are placed in the north channel next to that lane's output pins, with that lane's own clamp-enable register. Apart from the clamps, each lane's register array, crossings and counters are placed where the placer puts them along the north channel, drawn toward the AHB-Lite slave at the centre, so only the clamps stand over lanes 0 and 7. Fencing each lane's logic into the channel over its own lane lengthened the top's global routes from 423,000 to 604,000 um and raised the north channel's M4 track use from 57% to 72% (``runs/top_place_4.rst``).

The outline is bounded by two goals on ``die_area_um2``, which follow the RTL of release 2.3. Its lane holds 7,153 um2 of cells and SRAMs after the scan swap (the 6,865 um2 of the RTL freeze and the 288 um2 of the tie walk and the weighing), which at 53% utilization and 1.2:1 with the 1.08 um core margin is 129.4 x 108.2 um. With 2% more for row and track rounding a lane may take at most 14,290 um2. Eight lanes of that area at 1.2:1 (131.0 x 109.1 um) in one row, with nine channels of at most 12 um between and beside them and north and south channels of at most 12 um, give a die of at most 153,900 um2. The floorplan check holds the flow's utilization setting to the required 53% and the placed lane to 53% +- 2, so the lane's outline follows its cell area, and the goals catch a lane that grows by more than the rounding allowance. The lane takes 13,991 um2 and the die 141,277 um2.

``clk_core`` enters at the north centre and runs along the north channel as an equal-length binary trunk (root, halves, quarters, eighths) of 489.9 um to the driver above each lane, so that the lanes' port registers see the same latency. Each lane's driver feeds that lane's clock gate, which stands beside it. The top's own registers and register clock gates hang on a delay buffer from the same branch point, beside the lane nearest to them, and lanes 0 and 7, which nothing is nearest to, have none. The trees behind the register clock gates are built first, so that the trees below the taps count the gates' delays. The tree is built and balanced on wire estimates taken from the routing stage's extraction rules, since plain estimates priced its long nets about a quarter slower than they extract. Taps whose trees come out early get delay buffers at their roots, each of the buffer size that lands nearest, until their registers' mean arrival reaches the latest tap's, and each lane's clamp-enable registers hang on a short chain of their own timed to that mean, because they launch into the pattern-block outputs' budget through the clamps. After routing, trunk buffers on late branches are swapped for the SLVT cell of the same footprint, because the branches in the busy middle of the channel couple to several times as much signal wiring as those toward its ends. Then clock cells on the paths to the latest and the earliest of the top's own registers are swapped for their twin of the other threshold voltage, one at a time, while the spread of the registers' late arrivals at SS falls, because the wide trees behind the register clock gates come out of routing 20 to 40 ps apart from where the estimates put them. ``hclk`` has a tree of its own. Lanes route signals on M1 to M5 and carry their grid on M6. The top routes signals up to M7 and carries its own grid in its rows. M8 and M9 carry VDD, VDDL and VSS over the whole die in straps as wide and as close as the rules allow (1.9 um, each net every 8.7 um), because the current spreads sideways on them from bumps 50 um apart. Over the lanes, M7 joins the lanes' M6 supply pins to M8 with VDDL and VSS straps of 0.544 um, the widest that M7 takes, each net every 2.7 um. The top routes no signal on M7 over the lanes (none in the 2.0 layout), and these straps took the lanes' VDDL drop at the top from 1.35% to 1.05% in the router's grid analysis (``runs/ir_bumps_2.rst``). In the channels the top's own M7 straps, VDD and VSS every 10.8 um, drop to the rails. Those in the south channel can't cross the lanes and reach only the M8 straps over the channel itself, so M8 starts with VSS and then VDD at the south edge.

Bumps
~~~~~

The bumps stand on a 50 um grid, centred on the die in x, in one row over the north channel's centre and two rows 50 and 100 um below it over the lanes. Each is taken as a 25 um square pad, half the pitch. Power and ground sites alternate along each row and from row to row. A power site in the north row is VDD, because that row lies over the top's own logic. A power site in a lane row is VDDL where its centre lies over a lane and VSS where it lies over a channel between lanes, since the vertical channels hold none of the top's cells. Ground sites are VSS. A pad joins every M9 strap of its net that crosses it, and no other. The map below is the one copy that the grid script (``flow/top_pdn.tcl``) and the feed-point script (``scripts/bump_sources.py``) read, ``doc/bumps.csv``, and ``make bump-sources-check`` fails when a site breaks these rules, when a site has no strap of its net under its pad, or when this table differs from the file.

.. include:: bump_map.rst

The IR-drop check feeds each net at its bumps only.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - error latency, ``gb_data`` to ``pb_err``
     - at most 7 cycles, fixed; 5 in this design
   * - search rate
     - at least 95% of 64 pairs per correlator per cycle
   * - correlators per lane
     - 4 to 12
   * - gearbox inputs, pattern-block outputs, AHB-Lite
     - 350 ps in, 550 ps out, 1.8 ns in and out, from the mean clock arrival
   * - Vt
     - LVT unrestricted, SLVT at most 28% of cells
   * - static IR drop at the period-search power
     - 0.6% in a lane and 1.8% at the top, 2.4% in all, which is 3% at 1.25 times that power
   * - SRAM power
     - 3 mW per macro in all (2.8 mW from its Liberty and 0.2 mW added); results that depend on it are estimates
   * - cells
     - lane 26,000 planned, 22,835 at N_CORR = 12; the top's own 17,000 (planned 14,000 before the first synthesis gave 16,672; 14,764 with clock gating)

RTL freeze
----------

The RTL of release 1.0 was frozen at commit ``dbdfc0e``. An earlier freeze at ``dcc2393`` held through the first sign-off of both levels. Clock gating of the whole design (Clock gating, Lane clocks) and the lane's ``cfg_load`` port came after it, because the requirements ask for clock gating throughout and that RTL gated only the search, the correlators and the tracker's block. The sign-off command's ``coverage`` check measures the gated RTL at every landing in CI, against a bar of 90% at each level (figures in the README). A later change to ``rtl/`` must give its reason from a report, a review finding or a failing test in its commit message. Release 1.1 changed the lane clock gates' and clamps' enables as an ECO on the routed 1.0 top, with its RTL change as a patch applied to a copy. Release 2.0 is built again from one RTL: the change of release 1.1, the synchronized reset in the gate enables and the synchronized ``hresetn`` on the LANE_RST synchronizer (Lane clocks) are in ``rtl/``, and no patch is applied to it. The sources of releases 1.0 and 1.1 are kept as patches against this RTL and bench in ``tests/releases``, which ``make`` applies to copies for the bad inputs of the project's own checks.
