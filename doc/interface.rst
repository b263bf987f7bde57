Hwamei-SSP interface
====================

Hwamei-SSP takes A-scans from the acquisition front-end on a 16-bit AXI4-Stream, filters each A-scan into B overlapping Gaussian bands, normalizes the envelope of each band by its running level and sends one order statistic of the enabled bands per output period to the host DMA on a 32-bit AXI4-Stream. This document gives everything that is visible at the ports. B is 12 in this implementation, so one output period lasts 4B = 48 cycles of clk_core and holds B/2 = 6 new samples. At one sample every eight cycles (15.625 MS/s) the block sends 2.6 million words a second.

Ports
-----

=================  ===  ====  ========  ====  ==========================================
Port               Dir  Bits  Clock     Edge  Function
=================  ===  ====  ========  ====  ==========================================
clk_core           in   1               S     datapath clock, 125 MHz
rst_core_n         in   1               S     core domain reset, active low
fe_tdata           in   16    clk_core  S     sample or configuration word
fe_tuser           in   1     clk_core  S     1 for a configuration word
fe_tlast           in   1     clk_core  S     last sample of an A-scan, or last word of a packet
fe_tvalid          in   1     clk_core  S     word valid
fe_tready          out  1     clk_core  S     word accepted when high with fe_tvalid
clk_fab            in   1               N     host clock, 100 MHz, asynchronous to clk_core
rst_fab_n          in   1               N     host domain reset, active low
host_tdata         out  32    clk_fab   N     output word
host_tlast         out  1     clk_fab   N     last word of an A-scan (host_tdata[31])
host_tvalid        out  1     clk_fab   N     word valid
host_tready        in   1     clk_fab   N     word taken when high with host_tvalid
scan_en            in   1               W     scan shift enable
scan_mode          in   1               W     scan mode, bypasses the reset synchronizers
scan_core_in       in   8     clk_core  W     scan chain inputs, clk_core chains
scan_core_out      out  8     clk_core  W     scan chain outputs, clk_core chains
scan_fab_in        in   1     clk_fab   W     scan chain input, clk_fab chain
scan_fab_out       out  1     clk_fab   W     scan chain output, clk_fab chain
=================  ===  ====  ========  ====  ==========================================

Both streams follow AXI4-Stream. A word moves in a cycle in which TVALID and TREADY are both high. Once host_tvalid is high, host_tdata and host_tlast stay unchanged until the word is taken. In functional operation scan_en and scan_mode are held low, and scan_core_out and scan_fab_out carry no meaning.

Front-end words
---------------

A word with fe_tuser low is a sample. Its value is fe_tdata[11:0] as a 12-bit two's-complement number, and fe_tdata[15:12] are ignored. A sample with fe_tlast high is the last sample of its A-scan. The next sample accepted after it, or the first sample after a core reset, starts a new A-scan.

A word with fe_tuser high belongs to a configuration packet, which ends with the word that carries fe_tlast. Bits 15:12 of the first word give the packet type.

=====  ===================  ===================================================================
Type   Packet               Words
=====  ===================  ===================================================================
1      header               word 0: page in bits 9:8, rule in bit 4, rank in bits 3:0
                            word 1: band enables in bits B-1:0, bit b for band b
2      coefficient load     word 0: start address in bits 10:0
                            each later word: one coefficient in bits 11:0
other  none                 the packet is accepted and discarded
=====  ===================  ===================================================================

Bits not named in the table are ignored. A header takes effect only when its word 1 is accepted, and words after word 1 are discarded up to fe_tlast. A header that ends at word 0 changes nothing.

The coefficient address is {page[1:0], band[3:0], tap[3:0], part}, where part 0 selects the in-phase (I) coefficient and part 1 the quadrature (Q) one. The first data word is written at the start address and each further data word at the next address, wrapping from 2047 to 0. A data word whose band is B or more (12 to 15) is written nowhere. A coefficient is a 12-bit two's-complement number. The coefficient store is not cleared by reset, so every coefficient of the page and bands in use must be loaded after power-up.

Configuration
-------------

A header is stored as the pending configuration. The pending configuration becomes the active configuration when the first sample of the next A-scan is accepted, and the active configuration stays fixed for the whole A-scan. An A-scan that has no header of its own runs with the pending configuration left by the last header.

=======  ====  =========  ========================================================
Field    Bits  Reset      Meaning
=======  ====  =========  ========================================================
page     2     0          coefficient page used by the A-scan
rule     1     0          0 selects the rank rule, 1 the polarity rule
rank     4     0          order statistic for the rank rule, 0 is the smallest
enables  B     all ones   bands that take part, bit b for band b
=======  ====  =========  ========================================================

Flow control
------------

Apart from the resets (section Resets), the block holds off a front-end word in two cases only:

- While an output period that is already closed waits for the engine to start it, the block can hold off any front-end word. The engine starts a period at most 4B cycles after it started the previous one, so at one sample every eight cycles no sample of an A-scan is ever held off.
- After the sample with fe_tlast is accepted, every following word, sample or configuration, is held off until the last output word of that A-scan has been written into the crossing buffer or dropped. This is what keeps coefficient writes and a change of the active configuration away from an A-scan in progress.

A configuration word that arrives inside an A-scan, after a sample without fe_tlast, is a protocol error, and the A-scan goes on. fe_tuser alone tells a sample from a configuration word. A configuration packet that begins inside an A-scan is discarded to its end. A packet that a sample interrupts stays open: its words inside that A-scan are discarded but still count (a coefficient load's address advances), and its words after the A-scan are taken as usual.

Filtering
---------

The history holds the 32 latest samples of the A-scan, h[0] being the newest. When the first sample of an A-scan is accepted, h[0] takes it and h[1] to h[31] are set to zero. Every later sample shifts the history by one place.

An output period closes when the history has taken B/2 samples since the previous period closed (or since the A-scan began), or when it takes the sample with fe_tlast, whichever comes first. The last period of an A-scan therefore holds 1 to B/2 new samples. Every closed period gives exactly one output word. With the history as it stands right after the closing sample, and k from 0 to 15,

.. math::

   s_k = h[k] + h[31-k], \qquad d_k = h[k] - h[31-k]

For each band b, with the coefficients cI and cQ of the active page,

.. math::

   A_I = \sum_{k=0}^{15} c_I[b][k]\, s_k, \qquad A_Q = \sum_{k=0}^{15} c_Q[b][k]\, d_k

   I = \lfloor (A_I + 4096) / 8192 \rfloor, \qquad Q = \lfloor (A_Q + 4096) / 8192 \rfloor

I and Q are 16-bit two's-complement values (their range is -16384 to 16384). The envelope, with a = max(abs(I), abs(Q)) and m = min(abs(I), abs(Q)), is

.. math::

   e = a + \lfloor m/4 \rfloor + \lfloor m/8 \rfloor

Running level and normalizer
----------------------------

Periods of an A-scan are numbered n = 1, 2, 3 and so on. For each band the running level restarts at each A-scan. Its fill is F = min(n, 256), and its sum S is the sum of the band's envelopes over periods n - F + 1 to n, the current one included (24 bits, unsigned). The level is S / F, so a band whose envelope is constant normalizes to 1.0 from the first period.

The normalized value y is a 16-bit unsigned number with 12 fraction bits. It is defined bit for bit as follows. If S is zero, y is zero and the band is not saturated. Otherwise let k be the shift that brings the leading one of S to bit 23 (M = S * 2^k, with 2^23 <= M < 2^24). Then

.. math::

   r = \lceil 2^{40} / M \rceil, \qquad Y = \lfloor e \cdot F \cdot r \cdot 2^k / 2^{28} \rfloor

r is the reciprocal of the level's sum (65537 to 131072). y = min(Y, 65535), and the band is saturated when Y is greater than 65535. Because r is rounded up, a constant envelope gives exactly 4096.

Rank network
------------

Let E be the set of enabled bands of the active configuration and N its size. Each band i in E is ranked by the count of bands j in E with y_j < y_i, or with y_j = y_i and j < i. Ties are therefore broken by band number, and every rank from 0 to N - 1 belongs to exactly one band.

=============  =============================  ======================================
Rule           Condition                      Result value, saturation, polarity-zero
=============  =============================  ======================================
rank (0)       N > 0                          y and saturation of the band of rank min(rank, N - 1), 0
polarity (1)   N > 0, the signs of I of all   y and saturation of the band of rank 0, 0
               bands in E agree
polarity (1)   N > 0, the signs of I of the   0, 0, 1
               bands in E differ
either         N = 0                          0, 0, 0
=============  =============================  ======================================

The sign of I is its two's-complement sign bit, so a zero I counts as positive.

The output word is written into the crossing buffer at most 6 cycles of clk_core after the normalized value of the last enabled band of the period is registered in the rank network's input bank.

Host words
----------

=======  ==================================================================
Bits     Field
=======  ==================================================================
15:0     result value (normalized, 12 fraction bits)
27:16    output index: min(n - 1, 4095), the period's number in its A-scan
28       saturation
29       polarity-zero
30       drop: words were lost ahead of this one
31       last: the period closed by the sample with fe_tlast (equals host_tlast)
=======  ==================================================================

The output index stops at 4095: every word of an A-scan from its 4097th period on carries 4095, and the next A-scan starts again at 0. Up to release 1.3 the index was n - 1 modulo 4096 and wrapped to 0 after 4096 periods.

Words reach the host in period order, one for each period, unless they are dropped. At one sample every eight cycles a word is written into the crossing buffer every 4B cycles of clk_core.

The crossing buffer holds 512 words. A word is dropped when the buffer is full or when its write side is held in reset. The drop flag is set by a dropped word and by a reset of either domain, and cleared by the next word written, which carries it. The first word written after any reset therefore has the drop bit set. A ready host receives a backlog at one word every two clk_fab cycles. The block holds at most 515 words in all (buffer, read stage and output register), so a host that stalls for longer than that many periods loses words, and the first word after each gap carries the drop bit.

Resets
------

Each reset input is sampled by a two-stage synchronizer in every clock domain that it clears, and the synchronizer asserts and releases the reset of that domain at a rising edge of the domain's clock. A reset therefore takes effect at the second or third rising edge of a domain's clock after the input falls, and ends at the second or third rising edge after it rises. In scan mode the synchronizers are bypassed and the reset inputs act directly.

================  ==============================================================================
Reset             Effect
================  ==============================================================================
rst_core_n        clears the front-end interface, history, engine, running levels, rank network and
                  the write side of the crossing buffer when it takes effect in clk_core, and the
                  read side when it takes effect in clk_fab. A word that reaches the host output
                  register at or before the edge that clears the read side is delivered, and no
                  other word written before the reset is delivered after it. The pending and active configuration
                  return to their reset values. The coefficient and level stores keep their
                  contents, but no level word from before the reset reaches an output. A
                  configuration word accepted less than one cycle of clk_core before rst_core_n
                  falls, or after it, may be lost, and its coefficient then keeps its old value.
                  A word that is already in the host output register stays there until it is
                  taken.
rst_fab_n         clears the host output register and the read side of the crossing buffer when it
                  takes effect in clk_fab, and the write side when it takes effect in clk_core. A
                  word that the host takes at or before that clk_fab edge is delivered. The core domain keeps running,
                  and words that it produces while the write side is held are dropped.
both              both of the above.
================  ==============================================================================

Each reset must be held low for at least 40 ns (four cycles of clk_fab) in functional operation, with both clocks running, and for at least 200 ns at the scan shift rate. fe_tready and host_tvalid fall when the reset of their own domain takes effect and stay low until it ends. fe_tready rises at the third or fourth rising edge of clk_core after rst_core_n rises, and host_tvalid can rise at the earliest two cycles of clk_fab after rst_fab_n rises. A word offered in the first cycle after either reset ends is accepted or held off by the rules above, and never lost or doubled. Releasing the two resets in either order, or together, gives the same result.

Concurrent requests
-------------------

======================================================  ==================================================================
Requests that meet                                      Outcome
======================================================  ==================================================================
configuration word while an A-scan drains               held off until the A-scan's last word is written or dropped
configuration word inside an A-scan                     accepted and discarded (section Flow control gives the rest of its packet)
coefficient write against coefficient reads             cannot meet, because writes are accepted only while the engine is idle
new header while an A-scan runs                         cannot meet, for the same reason; a header always applies to the next A-scan
word while a closed period waits for the engine         the next two words are accepted, and every later word is held off until the period starts
rank network word against a full crossing buffer        word dropped, drop bit set on the next word written
write and read of the crossing buffer in one cycle      both proceed; the read side sees a word two or three clk_fab cycles after its write, and a ready host with no word ahead of it receives it on host_tvalid at most eight clk_fab cycles after the write
core reset while the host holds a word                  the host output register keeps its word until taken
coefficient word and core reset                         written when accepted at least one cycle of clk_core before rst_core_n falls, otherwise possibly lost with the old coefficient kept
fab reset while a word is offered                       the word is withdrawn when the reset takes effect in clk_fab and is lost unless taken before; the next word written carries drop
both resets in any order or overlap                     same as both resets together once both are released
======================================================  ==================================================================
