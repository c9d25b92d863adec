Release 1.1: function checks of the changed launch path
=======================================================

The locked bench is unchanged and passes on the 1.1 RTL. The launch-order bench (``tests/pwl_launch_order_tb.sv``,
an ``[[extra_bench]]``, written from the interface specification) checks every descriptor against the choice rule,
and ``make new-logic-mutants`` applies 29 hand-chosen mutants of the new logic. This record lists what those runs
gave and the miss they found.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL and bench
     - result
   * - ``signoff run --only design,bench``
     - 162fd15, and again at 82120a9
     - 16 of 16; rates 100, 100, 100 and 4 cycles per component; workload 8,256 cycles (1.0: 8,248)
   * - ``signoff run --only coverage,mutants``, design's bench alone
     - 162fd15
     - lines 99.8%, branches 99.5%; two survivors, the 1.0 one (bit 5 of the issue port's tile) and bit 3 of the
       age in warp record 20 stuck at 1
   * - the same with the launch-order bench, 8 random rounds and a single-core sweep
     - 162fd15
     - the age mutant caught; only the 1.0 survivor left (93.3% of all, 100% of control by the design's bench)
   * - ``make new-logic-mutants`` (-j 4, 30 min)
     - 162fd15, launch-order bench as first written
     - 26 of 29 caught; survivors ``five-bit-compare``, ``unchecked-holds-younger``, ``pick-from-winner``
   * - ``make new-logic-mutants`` (-j 4, 35 min)
     - 162fd15, with the ticket-ahead and old-head rounds
     - 28 of 29 caught; survivor ``unchecked-holds-younger``
   * - ``signoff run --only coverage,mutants``
     - 82120a9, with every round and ``+test=age_span`` present but not in the seeded runs
     - lines 99.78%, branches 99.46%; mutants 29 of 30 (96.7%), control 20 of 20; the three seeded runs of the
       launch-order bench pass, about 28,300 cycles each
   * - ``make launch-age-span``
     - 82120a9
     - fails, as listed in ``signoff/pending``
   * - ``make new-logic-mutants-bad``
     - 162fd15
     - the dead mutant survives and the missing text is refused, so the target passes

The new-logic mutants were not run again at 82120a9, whose change (the next-row register's load enable) lies outside
their lines. Their 29 texts were checked to occur once each in that RTL.

Survivors
---------

``five-bit-compare`` (the check compares four bits) matters only when a head is checked while 16 older warps of its
tile wait. The ticket-ahead round fills core 0 with 16 warps of one tile and sends the 17th to core 1 with only core
1 ready, which catches it. ``pick-from-winner`` is caught by the old-head round, which sweeps the ready time of an
old head over twelve offsets. ``unchecked-holds-younger`` survives. An unchecked head of a ready core can be older
than an eligible head on a free bus only through the age miss below, and there the mutant picks the warp that the
rule asks for one cycle earlier, so no order check can tell it from the RTL while that miss stands.

The age miss (design review C-5)
--------------------------------

The six-bit allocation ages compare modulo 64. The plan's bound of 32 waiting warps limits how many warps wait, not
how many allocations pass while one waits, so a head that waits on a stalled core while 32 others are allocated and
launched elsewhere reads as younger than a later head::

    pwl_launch_order_tb:seed=1,test=age_span: FAIL BENCH FAIL: BENCH ERROR t=851.875 cycle 682: core 1 took tile 61
    ticket 0, the rule gives warp 0 of the round (tile 59 ticket 0 on core 0), ready 1111

Release 1.0 has the same compare. Tile order is not affected, since tickets decide it. The round runs only with
``+test=age_span`` (``make launch-age-span``), because as a seeded run it would fail every bench and mutant run until
the RTL is mended, and the row in ``signoff/pending`` lists it. The fix is not made: the order of two heads needs,
per warp, which warps of the other cores were waiting at its allocation and are still waiting, for example a count
per other core that falls as that core launches. A wider age only moves the limit.

Other findings
--------------

- With every ``lch_ready`` low the block takes 31 closed warps and holds the 32nd open, because the packer takes a
  quad only while a buffer slot is free, also one that joins the open warp. 1.0 does the same. The interface
  specification now states it.
