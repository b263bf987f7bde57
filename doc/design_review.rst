Design review
=============

The plan was reviewed before design work by readers who had only the statement of work and the plan, and who worked concrete cases through it. Every finding below was shown with a failing case, and the plan was changed as stated. The second group of findings came from a later reading of the plan and the statement of work, and was settled in the specification and the reference model before the RTL was written. The covering runs are those of the top-level testbench (see the verification plan). Findings DR-13 and DR-14 were settled after the first releases, DR-14 with a change to the RTL. The failing cases are given as found, at the plan's 16 bands. The design now has 12 bands, and the covering runs use the corresponding patterns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The level delay lines are read before they are written. After power-up or a core reset the level RAMs hold arbitrary words, which the first 256 periods subtract from the sums, so every normalized value is wrong for good.
     - serious
     - The running level restarts at each A-scan with a fill count, and the old envelope is taken as zero, without a RAM read, until 256 periods of the A-scan have been written.
     - gate-level runs from random and all-ones starts; run ``resets`` (core reset in mid-A-scan, then an A-scan checked against the model)
   * - DR-2
     - With enables 0xFF00 every lane's slot 0 is disabled, so a gated load of a lane copy of the pair register at the period start was lost and bands 8 to 15 were filtered from stale data.
     - serious
     - The pair register is held for the period, a tap multiplexer drives a registered pair bus, and each lane captures it only in enabled slots. No lane copy is left.
     - run ``upper`` (bands 4 to 11 and bands 8 to 11)
   * - DR-3
     - With even bands for more than 256 periods, the odd bands' delay-line entries were overwritten while their sums were held, so after all bands were enabled the odd bands normalized to half the model's value.
     - moderate
     - The per-A-scan restart of DR-1.
     - run ``even``
   * - DR-4
     - With bands 0 to 7 a rank network triggered after a fixed slot wrote the word 37 cycles after the last normalized value, against the bound of 6, and an assertion measured from the slot would still pass.
     - moderate
     - The network starts after the last group that holds an enabled band, and the RTL assertion measures from that band's normalized value.
     - RTL assertion in every run, notably ``lower`` and ``workload``
   * - DR-5
     - An A-scan whose length is not a multiple of B/2 never closed: the next header deadlocked, or the next A-scan's periods were shifted.
     - serious
     - The sample with fe_tlast closes the last period, which holds 1 to B/2 new samples.
     - run ``lengths`` (1,001 samples, fewer than B/2, and one more than a period)
   * - DR-6
     - A registered host_tready reaches the host output register a cycle late, so the master sends a word twice or changes TDATA before its handshake.
     - serious
     - host_tready alone reaches the output register's load enable through one level of logic. The front-end slave keeps a registered fe_tready with a skid register.
     - run ``backpressure`` (random host_tready and long stalls, words checked one by one)
   * - DR-7
     - A core reset alone cleared only the pointers, so the read side still saw old words and replayed them, and a clear in the RAM's address hold window could deliver an undefined word.
     - serious
     - The read side (read pointer, both stages of its copy of the write pointer, empty flag, valid bits of reads in flight) is also cleared by the synchronized core reset. Only the host output register stays on rst_fab_n alone.
     - run ``resets`` (core reset in each clk_fab phase of a read)
   * - DR-8
     - A core reset lost words without a drop flag, so the host could join the remains of one A-scan to the next.
     - moderate
     - The drop flag resets to 1.
     - run ``resets``
   * - DR-9
     - With one coefficient word serving two lanes, even-band partial load kept both coefficient RAMs read in every cycle and came to about 75% of full-load power.
     - serious
     - A coefficient word holds two taps of one lane, the two lanes of a RAM read in alternate cycles and skip disabled slots, and no wide register shifts in every cycle.
     - power runs for bands 0 to 5 and for the even bands on the final netlist, from the steady windows of runs ``lower`` and ``even``
   * - DR-10
     - The level was the sum of the last 256 envelopes even while fewer had arrived, so a constant envelope normalized to 256/n. Every band saturated for the first 16 periods and the scale settled only after 256 periods, which many A-scans never reach.
     - serious
     - The level is the sum divided by its fill F = min(n, 256), and the normalizer applies F. A constant envelope gives exactly 1.0 from the first period.
     - model self-test; run ``lengths`` (constant-envelope A-scan)
   * - DR-11
     - The history was never cleared, so the first three periods of an A-scan filtered samples of the previous A-scan, and the same A-scan gave different words depending on what came before it.
     - moderate
     - The first sample of each A-scan clears the other 31 history positions.
     - run ``lengths`` (one A-scan after two different predecessors)
   * - DR-12
     - The sample with fe_tlast had to start its short period at once, so it was held off for up to 4B - 8 cycles, against the limit of no held-off sample.
     - serious
     - The fe_tlast sample is always accepted and its period waits for the engine. Every word after it is held off until the A-scan's last word is written.
     - run ``lengths`` (stall count)
   * - DR-13
     - A full crossing buffer drops an A-scan's last word, so two A-scans reach the DMA without host_tlast between them.
     - moderate
     - The last word is dropped like any other, and the drop bit is set on the next word written, which tells the host that words before it were lost. No entry is kept for the last word, since a full buffer has no room for it and holding the write would stall the rank network and the front end.
     - run ``overflow`` (words dropped on a full buffer, the drop bit on the next word); no run drops an A-scan's last word itself
   * - DR-14
     - An asynchronous core reset cleared the read side of the crossing buffer between clk_fab edges, while the host output register is cleared by rst_fab_n alone. The clear reached host_tvalid's next state and the host data gate's enable through paths of different delay, inside the setup window of the next edge, so the host could be offered its last word again or a word made of two. The same clear reached the coefficient RAM enables at any time, so a coefficient written as the reset fell could end neither old nor new.
     - serious
     - Every reset input is sampled by a two-stage synchronizer in each domain that it clears, which asserts the domain's reset, as well as releasing it, at a clock edge. The read side is cleared two or three clk_fab cycles after rst_core_n falls, and a word that reaches the host output register by then is delivered whole. The RAM port registers take no reset, so every RAM pin changes only on a timed path.
     - check ``make reset-paths`` (no path from a reset input to a register of another reset, a clock gate enable or a RAM pin that changes between edges); run ``resets`` (a coefficient word followed by a core reset at 0 to 5 clk_core edges)
