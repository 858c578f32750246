Bank pipeline model
===================

The model in ``model/bank_pipeline.m`` is a cycle-level Murphi description of
one ``milkfish_bank`` partition. One rule firing is one clock edge. In that
rule the environment chooses the pins for the cycle (a read, a write with its
strobes, a fill, or nothing on each port) and every register of the bank takes
its next value from the current ones, exactly as the RTL does. It contains the
port input registers, the write-merge entries with per-byte data and masks,
read-modify-write, the hazard table, the fill queue, the per-sub-bank
candidate registers and arbiter, forwarding into the read output register,
both credit returns and ``bank_hold``. ``model/run_bank_model.sh`` builds each
configuration with rumur and a C compiler and fails on any error, on a run
longer than 300 s, or when rumur is missing.

Size and environment
--------------------

The model is cut to the smallest size at which accesses collide: two
write-merge entries, two byte lanes with one data bit each, and one or two
words. With two words each word has its own sub-bank (word bit 0, as in the
RTL), and with one word both sub-bank cycles and same-word order meet on it.
Writes use three strobe patterns (low lane, high lane, both).

The environment issues reads, writes and fills at will within these rules,
which the top level guarantees:

- a write needs a write credit and a fill a fill credit,
- no read or write goes to a word whose fill is still in the bank, because
  the top issues beats to a slot only once every fill credit of the tile has
  returned,
- after each ``bank_hold`` pulse, one of the next 3 cycles has no read.

Checks
------

===============  ==============================================================
Check            Rule
===============  ==============================================================
Read data        Each byte returned equals the newest byte of the word in
                 arrival order when the read arrived (a shadow memory is
                 updated as the pins are driven).
Data at rest     A word with nothing in flight holds its shadow value in the
                 macro.
Order            Every macro write of a word is the oldest outstanding item
                 of that word (write-merge entry or fill).
Credits          The top never holds more write or fill credits than the
                 depth, and every arriving write or fill finds room.
Structure        A word has at most one open and one closed entry, and the
                 closed one is older. Forwarding relies on this.
Starvation       An item chosen by the environment when it enters its buffer
                 reaches the macro within ``AGE_LIMIT`` cycles.
===============  ==============================================================

Runs
----

The full size (two words, two fill slots and data on both lanes) did not
finish in 5 minutes, so the checks are split over three configurations. A
fourth runs the fill rule as the plan first stated it and must fail.

====================  ====================================  =========  =====  ========================
Configuration         Size                                  States     Time   Result
====================  ====================================  =========  =====  ========================
``data``              1 word, 2 entries, 2 fill slots       178,646    4 s    no error
``data_two_words``    2 words, 2 entries, 1 fill slot,      3,086,348  141 s  no error
                      data on the low lane only
``order``             2 words, 2 entries, 1 fill slot,      1,659,085  77 s   no error
                      data fixed, starvation watched
``plan_fill_rule``    as ``data``, with the fill waiting    1,737      0 s    order error, as expected
                      for partial entries only
====================  ====================================  =========  =====  ========================

The figures are those of the model at commit 5dd434a, run at four threads, and the script takes about 5 minutes in all.
What the cut leaves out: the high lane carries data only in the one-word run,
and the two-word runs have one fill slot. With two words each sub-bank holds
one word, so a drain and a fill of different words never compete for one
sub-bank in the model (the unit bench covers that case). ``WMB_DEPTH`` of 4
or 6 is not modelled. The RTL keeps the fill queue in slots with pointers and
the same-word bits of the hazard table as registers, while the model shifts
its queue and compares addresses directly.

Findings
--------

**A fill must wait for every earlier write to its word, not only partial
ones.** With the plan's rule, two partial writes to word A (low lane, then
high lane in the next cycle, together with a fill of A) merge into one entry
that is now full. The fill does not wait for it, lands first and is then
overwritten by the older write data. The same happens to a plain full-word
write that is still waiting for a free sub-bank cycle. The bank therefore
holds the head fill while any write-merge entry holds its word.

**A partial write under a saturating read stream waits for two gaps.** It
needs one free sub-bank cycle for its read and one for its write, and each
costs up to 4 lost cycles, the ``bank_hold`` pulse and the gap within 3
cycles. With reads to sub-bank 0 in every allowed cycle and one partial
write there, the write reaches the macro at most 28 cycles after it enters
the buffer, and a limit of 27 cycles fails. Seen at the pins this is about
29 cycles from ``wr_valid`` to ``wr_credit``.

Decisions
---------

- A read and a write of one word in the same cycle at the pins are ordered
  read first, so the read returns the word without that write. A write and a
  fill of one word in the same cycle are ordered write first.
- An entry under read-modify-write stays in the write-merge buffer, marked
  closed, so the hazard table holds only addresses, age order and same-word
  bits and no data. A write to a word whose entry is closed takes a new entry,
  which waits until the older one has been written.
- A write merges into the open entry of its word, unless that entry is
  written to the macro in the same cycle. A merged write returns its credit
  at once. A credit freed in a cycle is on ``wr_credit`` in the next one, and
  further credits freed in the same cycle are counted and follow one pulse per
  cycle.
- Drains and fills are chosen one cycle ahead per sub-bank and granted when
  no read needs the sub-bank. The entry granted in a cycle is not chosen
  again for the next one, and an entry whose read-modify-write data arrives
  in a cycle can be chosen for its write in the next.
- Among entries the oldest goes first, and drains and fills alternate on
  each sub-bank.
- ``bank_hold`` is pulsed once when a candidate has lost its 4th cycle in a
  row to a read, and not again until that sub-bank grants a drain or fill.
- Reads are not forwarded from the fill queue, since no read meets a pending
  fill.

Cases for the top-level testbench
---------------------------------

Each case names accesses at the partition ports, one line per cycle.

================  =============================================================
Case              Sequence and expected result
================  =============================================================
Merged fill       Cycle 0: write A, strobes low half. Cycle 1: write A,
order             strobes high half, and fill A with F. Then read A after the
                  fill credit: it returns F.
Full write then   Cycle 0: full write of A. Cycle 1: fill A with F, while
fill              reads of other words on the sub-bank of A fill cycles 1 to
                  12. Read A after the fill credit: it returns F.
Partial write     Cycle 0: partial write of A (an even word) and fill of B
under reads       (another even word). Then reads of even words in every cycle
                  except the gap after each ``bank_hold``. The write credit
                  and the fill credit return within 40 cycles (32 in the
                  unit bench, where both compete for sub-bank 0).
Same cycle        Read and partial write of A in one cycle: the read returns
                  the old word. Write and fill of A in one cycle: A ends as
                  the fill data.
Forwarding        Partial write of A, then read A with a second partial write
chain             of A in the next cycle, and so on for four writes: every
                  read returns the bytes written before it.
================  =============================================================
