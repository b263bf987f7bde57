Verification
============

The top-level testbench (``tb/ssp_tb.sv``, module ``ssp_tb``) drives the ports of ``ssp`` as the acquisition front-end and the host DMA would, and compares every host word with the word that the reference model (``model/ssp_model.py``) computes for the same input. Both are written from the Hwamei-SSP interface specification alone. The testbench reaches nothing inside the design, and the only design check it relies on is the design's own latency assertion.

Reference model
---------------

The model is plain Python 3 and uses only the standard library. It parses the front-end word stream as the interface specification describes it (sections Front-end words and Configuration), including the pending and active configuration, one-word and long headers, enable bits above B - 1, unknown packet types, coefficient address wrap, writes to bands of B or more, and configuration words inside an A-scan. For every closed period it computes the I and Q rounding, the envelope, the running level with its restart at each A-scan and its fill F, the reciprocal and the normalized value with saturation, the rank rule with ties and ranks at or beyond N, the polarity rule with a zero I counted as positive, and the host word. The model sets the drop bit only where the stream alone determines it, which is on the first word after a core reset. Words lost to host stalls or to a fab reset are left to the testbench.

``python3 model/ssp_model.py selftest`` asserts hand-checked examples and exits non-zero on any failure.

=============================================  ===============================================================
Example                                        Result
=============================================  ===============================================================
rounding of A = 4095, 4096, -4096, -4097       I = 0, 1, 0, -1, and plus or minus 16384 at full scale
envelope of (100, -60)                         122
reciprocal of 2^23 and 2^24 - 1                131072 and 65537
constant envelope 1000                         4096 from period 1 to period 400, also after F reaches 256
S = 2^23, e = 20000, F = 256                   2500
e = 0, and S = 0                               0, not saturated
e = 3855, S = 4096, F = 17                     65535, not saturated (Y is exactly 65535)
e = 3856, S = 4096, F = 17                     65535, saturated
ties (5, 5, 3), ranks 0 and 2                  3 and 5, with equal values ranked by band number
ties at 65535, ranks 0 and 1                   band 0's and band 1's saturation bit
rank 12 with three bands                       the band of rank 2
polarity with I = (0, 5)                       the rank 0 band, because zero counts as positive
polarity with I = (-1, 0)                      zero with polarity-zero set
no enabled band                                zero, with no flag
header with enables 0xF00F                     bands 0 to 3, bits 15:12 ignored
130 words loaded from page 1, band 11, tap 15  the first word lands at its Q coefficient, the next 128 (bands
                                               12 to 15) are written nowhere and the last lands at page 2,
                                               band 0, tap 0, I
4 words loaded from address 2046               the two to band 15 are written nowhere, the others land at 0
                                               and 1
=============================================  ===============================================================

The self-test was checked once against a wrong formula, a reciprocal rounded down instead of up. Eight examples then fail, among them the constant envelope, which gives 4095. With the band check of coefficient writes removed, the two examples that write to bands 12 to 15 fail.

Test data
---------

``python3 model/ssp_model.py generate tests/cases`` writes two files for each run, ``NAME.stim`` (the stimulus) and ``NAME.exp`` (the expected words), in the form that ``$readmemh`` reads. Each file opens with a comment line that names the generator, and the files must never be edited by hand. Every run has its own fixed seed, so the files are reproducible and are regenerated and committed together with any change to the model.

The coefficient pages are built from a Gaussian window under a cosine (I) and sine (Q) pair, with the window centred between taps 15 and 16. Each band is scaled so that its largest coefficient is 2040.

====  ========================================================================================
Page  Bands
====  ========================================================================================
0     centre frequencies from 0.05 to 0.45 of the sample rate, window deviation 6 taps
1     centre frequencies from 0.12 to 0.28, window deviation 8 taps
2     newest tap only, I coefficient 1200 - 37b and Q coefficient (-1)^b (300 + 50b)
3     centre frequencies from 0.08 to 0.38 in permuted order, window deviation 4.5 taps, and
      band 5 with every I coefficient zero
====  ========================================================================================

Page 2 gives a constant envelope in every band when the closing sample of each period is constant and the sample that reaches h[31] at each close is zero. It is used for the constant-envelope and tie cases. With every other sample zero, the closing sample alone sets the envelope of its period, which lets a run choose the exact level sum of a band.

The lengths run finally reloads page 2 with a full-scale set, every I coefficient at -2048 and every Q coefficient at 0. A constant input of -2048 then gives I = 16384 and an envelope of 16384 in every band once the history is full.

An A-scan is grain scatter from random reflectors (0.35 per sample, amplitude deviation 400 LSB, decaying with depth) shaped by a tone burst at 0.2 of the sample rate, a front-wall echo of 2000 LSB at sample 12, an optional flaw echo, and 6 LSB of white noise, clipped to 12 bits. Quiet A-scans with a strong flaw echo reach saturation, and a full-scale chirp drives every band.

Each stimulus line holds one 64-bit operation, with its code in bits 63:56.

====  =========  ===================================================================================
Code  Operation  Arguments
====  =========  ===================================================================================
01    word       fe_tuser in bit 17, fe_tlast in bit 16, fe_tdata in bits 15:0
02    wait       until this many expected words have arrived and no reset is in progress
03    idle       this many clk_core cycles without a front-end word
04    host       percentage of cycles with host_tready high (bits 7:0), a stall of this many clk_fab
                 cycles from now (bits 39:8), words allowed to be lost (bit 55) after at least this
                 many are kept (bits 54:40)
05    reset      domains (bits 55:52), anchor (bits 51:48, 0 for the stream, 1 for the next host word),
                 delay in clk_core cycles (bits 47:36), offset in units of 2 ps (bits 35:24), core and
                 fab reset lengths in ns (bits 23:16 and 15:8), fab start relative to core in ns (bits 7:0)
06    segment    start of the stream after a core reset, with the count of expected words before it
07    measure    band count and the first and last expected word of the throughput measurement
08    mark       prints the start (1) or end (2) of the run's steady window
09    spacing    clk_core cycles between samples, 8 unless set
0A    either     an alternative for the expected word whose index is in bits 55:32, given in bits 31:0;
                 the first word that tells the two apart decides for the rest of the A-scan
====  =========  ===================================================================================

Testbench
---------

clk_core runs at the period given by ``+period_ns`` (8.0 ns). clk_fab runs at 10.0 ns and starts 3.317 ns later, so it is asynchronous to clk_core and no edge of one clock meets an edge of the other. Inputs change at the falling edge of their clock, and outputs are sampled 0.1 ns before the rising edge, so the design's own timing decides every handshake. Samples are offered exactly eight cycles apart whenever fe_tready allows, and configuration words as fast as they are accepted. The testbench drives host_tready high, random in every cycle with a given percentage, or low for a long stall, as each run asks.

A reset operation asserts rst_core_n, rst_fab_n or both at an offset of 0.5 ns to 0.71 ns past a whole nanosecond after a clk_core edge, which keeps reset edges away from clock edges and sampling points. After a core reset the front-end stream continues at the next segment, whose first word is offered while the reset is still low, so the first cycle after the reset ends always carries a word. host_tready stays as the run sets it through every reset.

=============================  =====================================================================
Check                          Rule
=============================  =====================================================================
words                          each host word equals the next expected word, bit for bit
loss                           expected words may be skipped only between a reset or a long host
                               stall and the next wait, and the word after a gap must carry drop
words after a core reset       no word written before a core reset is delivered after it, except
                               the words that reach the host output register by the third clk_fab
                               edge after rst_core_n falls, and the last of these stays until taken
coefficient at a core reset    a coefficient word accepted one or more clk_core cycles before
                               rst_core_n falls must show in the A-scan after the reset. For a word
                               accepted less than a cycle before the fall, that A-scan may show the
                               old coefficient instead, in all of its words or in none.
drop after a reset             the first word after any reset carries drop, other than the words
                               owed through a core reset and the words taken before a fab reset
                               takes effect
full crossing buffer           at least 512 words are delivered after a long stall begins before any
                               word is lost
host stream                    host_tdata and host_tlast stay unchanged while host_tvalid is high and
                               host_tready low, host_tvalid falls only after a handshake or from the
                               second clk_fab edge after rst_fab_n falls, and host_tlast equals
                               host_tdata[31]. A handshake before a fab reset takes effect is a
                               transfer, and its word is checked.
ready after reset              fe_tready is low from the third clk_core edge after rst_core_n falls
                               and rises no earlier than the third edge after its release, and
                               host_tvalid likewise with clk_fab and rst_fab_n. A front-end word
                               taken after rst_core_n falls may be lost, so the first word of the
                               next segment is offered again until the reset has ended.
sample stall                   no sample after the first of an A-scan is held off at the stated rate
latency                        the design's assertion of the 6-cycle bound (finding DR-4)
watchdog                       no word moved on either stream for 40,000 clk_core cycles, or 3 ms of
                               simulated time
=============================  =====================================================================

A run ends with ``BENCH PASS`` when the stream is done, every expected word has arrived and no further word appears within 2,000 clk_core cycles. The first failed check ends the run with ``BENCH FAIL`` and its reason. ``+verbose`` prints every word taken and every reset.

Runs
----

Every run begins with both resets applied and released apart, and is selected by ``+test=NAME``. Long A-scans are given in periods where the running level matters, at 6 samples a period.

==============  ====================================================================================
Run             Content
==============  ====================================================================================
workload        full load, 12 bands, an A-scan of 1,800 samples (300 periods) and one of 1,001
                samples at rank 9, host_tready high, throughput and stall figures
idle            all four pages and a header loaded, then 20,000 clk_core cycles without an A-scan,
                in which no word may appear
lower           bands 0 to 5 (0x03F, the first group and half of the second) for an A-scan of 260
                periods and one under the polarity rule, then bands 0 to 3 alone
even            the even bands (0x555) for 263 periods, then all bands with a different rank
upper           bands 4 to 11 (0xFF0) under both rules with ranks 2 and 12, then bands 8 to 11
                (0xF00) under both rules
rules           every rank, ranks at or beyond N, enable bits 15:12 with and without enabled bands,
                ties, polarity with agreeing and differing signs and a zero I, no enabled band,
                saturation, every page, a scan without a header, a one-word header, a long header,
                unknown packet types, configuration words inside an A-scan, a coefficient load that
                wraps from address 2047 to 0, and coefficient loads into bands 12 to 15, after which
                each band of the page is checked alone. Each band alone also sets and clears
                saturation after 17 periods with a zero level, and meets two level sums whose
                reciprocal is rounded up by almost a whole unit. A coefficient load and a header are
                sent with 1 to 5 idle cycles between their words.
backpressure    host_tready random at 50%, 10%, 30%, 90% and 3% of cycles, with stalls of up to
                8,000 clk_fab cycles, words checked one by one
overflow        a host stall of about 770 periods inside an A-scan of 867 periods, so words are
                dropped, then random host_tready
resets          core reset alone: after 280 periods of a 1,725-sample A-scan, followed by a
                265-period A-scan, the reset configuration after a reset, a word held in the host
                output register, six random points, a reset while a configuration packet is held
                off, 48 resets stepped by one clk_core cycle across an output period after a host
                word, and a coefficient word (page 1, band 6, tap 15, I) with 0 to 5 clk_core
                edges between its handshake and the fall of rst_core_n, each followed by a
                10-period A-scan of band 6 alone
resets_fab      fab reset alone: in mid-A-scan at 40 ns and 300 ns, while the host holds a word,
                during coefficient loads and a header, between A-scans, and the 48-step sweep
resets_both     both resets at 40 ns, together and with the fab reset starting 20 to 60 ns before
                or after the core reset, released in either order, six random points with random
                host_tready, and the 48-step sweep with skews of up to 6 ns
lengths         a constant envelope, A-scans of 1,001 samples and of 1 to 63 samples, a full-scale
                chirp, samples faster than the stated rate (held off while a period waits for the
                engine), and one A-scan after three different predecessors. On the full-scale page,
                each band alone for 140 periods, so its level sum passes 2^21, and all bands for 270
                periods, so the sum reaches 2^22
lengths_long    the lengths run line for line, then an A-scan of 24,604 samples (4,100 periods and
                4 samples) at rank 5, whose output index reaches 4095 at period 4096 and stays there
                to its last word, then a 40-period A-scan with bands 0 to 3 alone, whose index starts
                again at 0
==============  ====================================================================================

The sign-off command takes at most 12 runs, and the list had 12 before release 1.4. lengths_long therefore takes the place of lengths in the list. It repeats the lengths run's stimulus and expected words exactly (the generator builds it from lengths with lengths' own seed), so every word of lengths is still checked. The files of lengths stay in tests/cases, and the generator still writes them byte for byte.

In the short A-scan of lengths_long only bands 0 to 3 are enabled, so that each word takes its index from the slot of group 0, which the rank network reads one cycle after the period is loaded. With all bands enabled the index is read from the slot of group 2, 32 cycles later, and a stop flag that fell one update late would not show. A hand-made mutant of the RTL that clears the flag from the current result_first instead of its next value passed the first version of the case and fails this one at word 6,668.

The sweeps move the reset in steps of 8 ns across a 384 ns output period. A step is shorter than a clk_fab cycle, so some reset lands in every clk_fab cycle of the next word's transfer between the clocks. Most resets are held for the minimum of 40 ns, and a few for 41 ns to 300 ns.

The A-scan lengths of the lengths run are 1, 2, 3 and 5 (fewer than B/2), 6 and 12 (whole periods), 7 and 13 (one sample more), and 8, 11, 17, 23, 31, 32, 33, 63 and 1,001, which are not a multiple of 6. Further A-scans of 1 to 12 samples run under the polarity rule with bands 4 to 7, and with bands 0 to 3 and 8 to 11.

The workload prints ``FIGURE bands 12``, ``FIGURE cycles_per_output`` (clk_core cycles per host word from word 32 to word 280 of the first A-scan, 4B = 48 at the stated rate) and ``FIGURE sample_stall_cycles``. The workload, idle, lower and even runs print ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` around their steady state, so that power can be taken from that window's activity (full load, idle and the two partial loads of finding DR-9). On the current RTL the workload gives 48.000 cycles per output and no stall cycle. With lengths_long (329,780 clk_core cycles, 2.638 ms of the 3 ms limit) the twelve runs take 19 s in the command's bench check of run signoff-11 at -j 8, 6.7 s of it in simulation.

Design review findings
----------------------

=======  ================================  ===================================================================
Finding  Runs                              What is checked
=======  ================================  ===================================================================
DR-1     resets                            a core reset after 280 periods, so the level RAMs hold a full delay
                                           line, and a 265-period A-scan whose levels must restart from zero
DR-2     upper                             bands 4 to 11 and bands 8 to 11, in which slot 0 of every lane is
                                           disabled, against the model word for word
DR-3     even                              even bands for 263 periods (more than 256), then all bands
DR-4     lower, workload, every run        the design's 6-cycle latency assertion, with the last enabled band
                                           in group 1 or group 0 in the lower run
DR-5     lengths, workload                 A-scans whose length is not a multiple of 6 close their last period,
                                           and the next header and A-scan follow
DR-6     backpressure, every run           random host_tready and long stalls with the host stream check
DR-7     resets                            core resets in every clk_fab phase of a read, no word from before
                                           a reset delivered after the read side is cleared
DR-8     resets, resets_fab, resets_both   the drop bit on the first word after every reset
DR-9     workload, idle, lower, even       steady windows for the power runs on the final netlist
DR-10    lengths, rules                    a constant envelope normalizes to exactly 4096 from period 1 (38
                                           periods, asserted by the generator as well), and ties at 4096
DR-11    lengths                           the same 75-sample A-scan gives the same words after a full-scale
                                           A-scan, a quiet one and an idle gap (asserted by the generator as
                                           well)
DR-12    lengths, every run                an A-scan whose length is not a multiple of 6 ends with no sample
                                           stall, and any sample held off at the stated rate fails the run
DR-13    overflow                          words dropped on a full buffer and the drop bit on the next word;
                                           no run drops an A-scan's last word itself
=======  ================================  ===================================================================

Surviving mutants
-----------------

The mutation check of the sign-off draws mutants of the RTL and counts one as caught when a run fails or hangs. On the RTL of commit 16702f1 its default draw first left ten survivors. Four of them changed host words for a legal input and were then caught by new stimulus in the rules and lengths runs (a full-scale page held for 140 periods, divisors just above a whole quotient, a band that sets and clears saturation in consecutive periods, idle cycles inside configuration packets).

The unit clock gates of commit aef5a53 changed the RTL, so the draw changed with it. On that RTL the runs catch 29 of 30 mutants over all modules and 15 of 20 in control logic (runs signoff-2 and signoff-3 in runs/). The check sets mutants 7, 18, 94 and 103 aside by its own rule and draws others in their place. Six mutants survive. None of them changes a port for a legal input, so no stimulus can catch them. Each is proved equivalent to the RTL with SBY instead, and the mutation check still counts them as survivors. ``make formal`` runs the proofs into ``$(BUILD)/formal`` and fails when a proof fails, is undecided or cannot run.

The RTL of release 1.5 moved the draw again (run signoff-11). The runs catch 29 of 30 mutants over all modules and 14 of 20 in control logic, and coverage reaches every line and 99.6% of branches. Seven mutants survive. Six are the changes that the proofs below show equivalent, under the numbers of this draw: 33 (mutant 32 of the proofs), 91, 92, 96 (97), 98 (99) and 109 (112). Mutant 110, valid_product of normalizer 3 stuck at 1 (mutant 112 of release 1.4's draw), has no proof, and no run catches it, so it stays an open survivor. Thirteen mutants of the index stop logic were also made by hand on release 1.4's patch and run on lengths_long alone: ten fail it, and the three that pass (result_first_next or index_top_next always taken from the held value, and the flag's reset lost) change no port, by reading of the RTL and without a proof, since the held values equal the current ones in every cycle without a result update, and the first period of every A-scan clears the flag.

Proofs
~~~~~~

Each proof builds its model from the RTL at run time. ``tests/formal/instrument.py`` copies rtl/ into the build folder and pastes the proof's snippet into the module that holds the mutation. For mutant 112 it writes a mutant copy of the sequencer instead, made by the text changes in ``tests/formal/m112.mutant``. The RTL itself is never changed. Clock gates become clock enables (``formalff -declockgate``), and asynchronous resets are modelled as synchronous ones (``async2sync``). This is exact here because every reset comes from its synchronizer and so changes only at a clock edge. scan_en and scan_mode are held low in every proof.

The proofs of mutants 32, 91, 92, 97 and 99 keep the mutated register or net beside the original, updated by the mutant's rule, and assert that the two agree in every cycle in which a reader samples it. The mutant differs from the RTL nowhere else, so its ports then follow the RTL's in every cycle. For mutant 99 the proof goes on to the running level and compares a level unit fed with the mutant's result_valid against one fed with the RTL's, at all outputs and RAM pins. The proof of mutant 112 compares the RTL sequencer with the mutant sequencer directly. Every proof starts in reset from an arbitrary state, and a cover task shows that the checked cycle is reached under the rules.

======  ==================================================  ==========================================  ================
Mutant  Change                                              Proof                                       Engine
======  ==================================================  ==========================================  ================
32      g_level[1], envelope of lane 2: bit 14 of abs(Q)    lane 2 and the envelope: bit 14 of abs(Q)   smtbmc z3,
        held at 0                                           is 0 in every capture cycle                 k-induction 28
91      g_normalizer[3]: shift_divide loaded in every       normalizer: the mutant's shift_divide       abc pdr
        clocked cycle except the load cycle                 equals the RTL's when the product stage
                                                            reads it
92      g_lane[1]: the result registers loaded in every     lanes 0 and 1: equal result registers       abc pdr
        enabled accumulator cycle, not only after the last  when result_valid and result_enable are
        tap                                                 high, an unchanged control clock enable,
                                                            and result_valid of lanes 0 and 1 equal
97      u_rank: start_last and start_index loaded in every  rank: equal start_last and start_index      abc pdr
        clocked cycle except when lane 0 delivers           when the compare stage reads them
99      g_lane[3]: result_valid has no reset                lanes 2 and 3 with the second running       abc pdr
                                                            level: equal result_valid outside reset,
                                                            equal level outputs and RAM pins
112     u_sequencer: read strobe of coefficient RAM 1       RTL and mutant sequencer with lanes 2 and   abc pdr
        stuck at 1                                          3: equal ports but the idle RAM pins,
                                                            equal RAM 1 output in every capture cycle
======  ==================================================  ==========================================  ================

The RAMs are cut from the proofs, and their outputs are free. In the proof of mutant 99 both level RAMs return the same word, which holds because the proof asserts that their pins agree. In the proof of mutant 112 each design has an output register for RAM 1. Both designs write the same words to the same addresses, which the proof asserts, so a read of the address that the RTL reads in the same cycle returns one free word to both, and any other read or write-through returns another.

Rules
~~~~~

The proofs assume the rules below, named as in the proof tops in ``tests/formal/``. Three further tasks of ``tests/formal/rules.sby`` prove most of the rules on the whole block, with the outputs of the front end and the RAMs left free, so that they hold for any input stream. The lemma of ``tests/formal/lemma.sby`` proves the other three on the whole block with the front end in the model. The token spacing of the earlier reading is not needed, since mutant 91 is also equivalent when tokens come closer.

==============================  ======  ======================================================================  =============
Rule                            Proofs  Statement                                                               Basis
==============================  ======  ======================================================================  =============
start_in_reset                  all     the core domain's reset (its synchronizer's output) is asserted in the  start rule
                                        first cycle
reset_quiet                     91, 97  the running level and the lanes send no token or slot while in reset    rules.m91,
                                                                                                                rules.m97
ahead_before_token              91      ahead is high exactly in the cycle before a token of an enabled band    rules.m91
difference_range                32      d_k lies within plus or minus 4095 whenever lane 2 loads its operands   rules.m32
enables_between_periods         32      the band enables of lane 2 hold while the lane runs a period            lemma
delivery                        97      the four lanes deliver a slot together, 23 cycles after it (4 in the    rules.m97
                                        running level, 19 in the normalizers), and a reset drops every slot
                                        in flight
period_slots                    97      a period sends groups 0, 1 and 2 exactly 16 cycles apart with one       rules.m97
                                        index and last flag, and a reset may cut it short
writes_between_periods          112     coefficient writes come only when no period is in flight, and never     lemma
                                        with a period close
configuration_between_periods   112     the page and band enables change only when no period is in flight       lemma
==============================  ======  ======================================================================  =============

The front end takes configuration packets only outside an A-scan and after the previous A-scan has drained, and a new configuration takes effect with the first sample of the next A-scan. The lemma proves the three rules that follow from this for any stream at the front-end port and any host_tready, with the RAM outputs free, by k-induction at a depth of 24 cycles on smtbmc yices. abc pdr had not decided the bare rules after 30 minutes (runs/lemma-1.rst). Induction needs 22 invariants, which ghost counters of the age of the latest two launches make simple to state. They tie the drain of the front end to the last period of an A-scan, the sequencer's period, tap and result counters and the lanes' cycle counters to those ages, and the rank queue and normalizer 0 to the ages of their tokens. Each is needed, since the step stays open without any one of them. The cover task reaches a coefficient write after a drained A-scan, a change of the band enables and a period of lane 2 under other than the reset enables. In its cover trace the last period's slots leave lanes 2 and 3 five cycles before the first write of the next configuration.

The lemma steps clk_fab with clk_core (``multiclock off``), as every proof here does. Nothing on clk_fab is in the cone of the three rules, since the drain ends on the rank's last word, which is on clk_core.

One step of the argument for mutant 92 rests on reading. The level takes the sign of lane 1 in every slot, but the sign of a disabled band travels with its enable flag through the normalizer, and the rank does not load it.

Results
~~~~~~~

``make signoff`` runs ``make -j 4 formal`` beside the sign-off command. In run release-8 every task passed, with the times below. abc pdr's time varies from run to run on the loaded machine: the proof of mutant 92 took 23 s in a run of its own, 129 s and 231 s in two others, and was stopped as undecided at 900 s in the first attempt of signoff-4, so each proof now has 30 minutes.

=======================  ======  =============  ===========
Task                     Result  Time (s)       Cover
=======================  ======  =============  ===========
m32 prove                PASS    53             PASS
m91 prove                PASS    1              PASS
m92 prove                PASS    144            PASS
m97 prove                PASS    19             PASS
m99 prove                PASS    63             PASS
m112 prove               PASS    71             PASS
rules m32                PASS    7              PASS
rules m91                PASS    2              PASS
rules m97                PASS    299            PASS
lemma                    PASS    29             PASS
=======================  ======  =============  ===========

``make formal-fault`` runs the proof of mutant 91 without the rule ahead_before_token. The normalizer can then reach its product stage after a load with its clock window shut, and the proof fails with a counterexample at step 18 (``formal m91:fault: FAIL``), as it must. It also runs the lemma on a front end that takes configuration words inside an A-scan (``tests/formal/lemma.mutant``), and the lemma fails at step 13 with a coefficient write while a period is in flight (``formal lemma:fault: FAIL``).

Scan shift
----------

The scan shift test runs on a netlist with stitched chains and shifts a pattern through all nine chains at once. ``make scan-sim`` runs it on the netlist and the chain report of the scan stitch step, given as ``SCAN_NETLIST`` and ``SCAN_CHAINS``.

The standard cells are modelled from the slow-corner Liberty, which Yosys reads and writes out as Verilog in the build folder. Liberty gives no function for the clock gate, so sg13g2_slgcp_1 takes the behavioural model in ``sim/``, and the SRAM macros take the PDK's functional models. The simulator is Icarus Verilog, in which IHP's own cell models lose bits behind a clock tree while Q has no delay, so they are not used.

The testbench holds scan_mode and scan_en high, both resets released and every functional input low. Both clocks run at the shift period of 50 ns, with clk_fab 17 ns behind clk_core. Each chain receives its own pseudo-random sequence on the falling edge of its clock, and its output is sampled 5 ns before the rising edge, so that a lockup latch at the end of a chain is read after it has opened. The shift lasts as long as the longest chain plus 128 cycles. A chain passes when its output equals its input delayed by exactly the length in the chain report, in every cycle after that delay. A failing chain is reported with the delay that its output follows, if there is one.

Before the simulation the chain report is checked against the ports and the netlist. It must hold 8 chains on clk_core, from scan_core_in[i] to scan_core_out[i], and one on clk_fab, from scan_fab_in to scan_fab_out. Every element that it lists must be an instance of the netlist, and the flip-flops listed for a chain must match its length, lockup latches not counted. A missing input file, a chain that cannot be found or a simulation that stops early fails the test.

The generator ``tests/faults/scan_cut_chain.py`` ties the scan data input of the middle flip-flop of chain 3 low in a copy of the netlist. On that copy chain 3 fails and the other eight pass. The results on the design are recorded in ``runs/``.

Power of the operating states
-----------------------------

Power is taken by the sign-off power check on the final netlist with extracted parasitics, once for each operating state. The workload of the power check is ``test=$load``, so each state is selected with ``-D load=STATE``, and the activity is taken between the window_start_ns and window_end_ns figures that the run prints. ``make power`` runs the four states into ``build/power/STATE`` and checks the targets from each report. A report is reused when its power check passed and it is newer than the final database.

========  ====================================
State     Testbench run
========  ====================================
workload  full load, 12 bands
idle      configuration loaded, no A-scan
lower     bands 0 to 5
even      even bands
========  ====================================

The targets are those of the implementation plan (section Power). Standard-cell power is power_mw less macro_power_mw, and the larger of the two partial loads counts. A missing report, a power check that did not pass or a missing figure fails the test. The generator ``tests/faults/power_idle_high.py`` writes reports whose idle standard-cell power is 22.5% of full load, and the check run on them with ``--reports-only`` fails the idle target. ``make power-150`` runs the same states at the 150 MHz grade, from the configuration ``signoff/ssp_150.toml``, whose workload runs the locked testbench with ``+period_ns=6.666``, and with ``--ratios-only`` it judges only the specification's two ratios, since the release 1.1 targets are figures of the 125 MHz grade. On the generator's reports ``--reports-only --ratios-only`` fails the idle ratio too (22.5%, limit 15%), besides the clock power figure that those reports lack.

Four-state check
----------------

``make xcheck`` simulates the RTL in Icarus Verilog with every data input unknown, fe_tvalid and host_tready low and both resets applied, then released. For 200 cycles of clk_core after the release, fe_tready, host_tvalid and the scan outputs must be known and host_tvalid low, and host_tlast must be known whenever host_tvalid is high. With the reset of the front end's drain flag removed (``tests/faults/xcheck_drain_unreset.patch``) the check fails.

Reset paths
-----------

``make reset-paths`` (``tests/resets/reset_paths.py``) synthesizes the RTL in Yosys to single-bit gates and flip-flops, with scan_en and scan_mode tied low by a wrapper (``tests/resets/ssp_func.sv``), and follows every change that a reset input can cause between clock edges, through logic and through the output of any flop whose asynchronous reset it reaches. It fails when such a change reaches a flop that the same reset does not clear, a clock gate's enable or clock, or any RAM pin. A flop may take a reset input through logic alone, which makes it the first stage of a synchronizer, and the check lists those flops. It also fails when a RAM pin other than a clock comes through logic from a flop with an asynchronous reset, because the clear-to-output arc of a flop is not timed. A Yosys error or a cell type that it does not know fails the check.

On the RTL the four synchronizers' first stages are the only flops that take a reset input, and nothing else is reached. On the RTL of release 1.4 the check fails with 2,169 findings: host_tvalid, the 32 bits of host_tdata and the host data gate (finding DR-14), A_MEN, A_WEN and A_REN of both coefficient RAMs and both level RAMs, five pins of the crossing buffer, 57 clock gates and 2,044 registers. The fault of the sign-off configuration (``tests/faults/reset_sync_async.patch``) puts back only the synchronizers of release 1.4, and the check fails with 2,154 findings.

Clock slew
----------

Every constraint file of both modes and grades limits the slew on the clock network to 0.25 ns (``set_max_transition -clock_path``). ``make clock-slews`` (``flow/clock_slews.tcl``) measures it on the final layout, in one OpenSTA session for each corner (slow, typical, fast) and each constraint file (``ssp_func.sdc``, ``ssp_150_func.sdc``, ``ssp_shift.sdc``), nine in all, with the corner's extracted parasitics. It reads the limit from the constraint file, takes every pin of every net of the clock network that STA finds (the clock port, tree buffers, clock gates and the register and RAM clock pins), reads the larger of the rise and fall slew at each, and prints the worst pin of clk_core and of clk_fab. A pin over the limit, a limit missing from the file, a missing extraction, a clock pin without a clock or a session that does not end in its verdict fails the target. The fault of the sign-off configuration (``tests/faults/clock_slew_tight.patch``) sets the functional limit to 0.10 ns, and the check then fails at the slow corner.

Strict antenna deck
-------------------

``make antenna-strict`` runs the kit's antenna deck on the final GDS, changed at run time so that only a diffusion joined to the gate at or below the layer in question protects it. The kit's own deck also accepts a driver that only a higher metal joins, which hides a long run below it. ``tests/antenna/strict_markers.py`` reads the report and fails on any gate shape over the ratio, on a report that lists no rule categories and on a missing or unreadable report. ``make antenna-strict-fault`` builds a GDS with one gate behind 400 um of Metal2 and no diode (``tests/antenna/long_run.py``) and passes only when the same deck and checker fail it.

Hand-off views
--------------

``make view-check`` reads the committed views as an integrator would. The LEF is loaded in OpenROAD at a small top, and its size, pins, edges and pin shapes are compared with the layout. The Liberty views are timed in OpenSTA at the same top with the block's port budgets, and the slack at every port is compared with the block's own port slack on the final database and extraction, at the slow and fast corners, within 0.025 ns. Reset inputs are printed and not judged (the integration manual gives the reason). A missing figure fails the check. ``make view-check-fault`` gives it a slow model in place of the fast one and a LEF with one pin moved 10 um, and passes only when both are refused.

Repeatable builds
-----------------

``tests/repeat/compare_builds.py`` compares two stage folders: each stage database written out as DEF (and the global routes as guides), the final netlist, the SPEF of three corners, the views, and the GDS record by record with the dates left out. Any file that differs or is missing fails it. Between route-2 and signoff-3, two builds of one flow before the mirroring pass of the flow replaced ``optimize_mirroring``, it reports the placement as the first stage that differs (runs/repeat-1.rst).

Not covered
-----------

- Scan mode in this testbench, and the reset lengths at the scan shift rate. scan_en and scan_mode are held low here, and scan shift is checked on the netlist by the scan shift test above.
- An A-scan of more than 4,100 periods, and a core reset during one. The run limit of the locked testbench (3 ms) leaves room for one A-scan of about 4,100 periods after the lengths run. A core reset clears the stop flag, and the first period of any later A-scan clears it again.
- Whether a write to bands 12 to 15 is stored anywhere inside the design. Only its absence from bands 0 to 11 can be seen at the ports, and that is checked.
- A sample inside an open configuration packet. The specification defines it, but the model rejects such a stream and no run sends one.
- The cycle on which a configuration word is released after an A-scan drains. Only the result is checked.
- A tie between a saturated and an unsaturated value of 65535, which only the model's self-test covers.
- Unknown values. Verilator is a two-state simulator, so X propagation after reset is left to the four-state check above.
- Other clock frequencies and phases. clk_fab keeps its 10.0 ns period and fixed offset.
- Power (finding DR-9), which comes from the power runs on the final netlist.
- A configuration word accepted after rst_core_n falls. The specification lets it be lost, and no run checks what becomes of it.
- The timing of a reset's clear. A register's clear-to-output arc is not timed, so a value that a reset clears reaches the next register, gate enable or RAM pin on an untimed path that starts at the reset tree's delay after the clock edge. ``make reset-paths`` keeps every RAM pin off such paths. The gate enables and registers behind them are in reset for at least four more edges, and no run or check measures that path.
