k12: seeded mutant draws on the issue-list records
==================================================

The sign-off command's mutant check was run alone (``--only mutants``) with
seeds 7, 11 and 23 on the RTL of commit cbf3893, in folders of their own,
three times as the testbench grew. The default draw is that of run k11.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Seed 7
     - Seed 11
     - Seed 23
   * - Commit 4afb565 (tablefill in the listed runs)
     - 28 of 30, 18 of 20
     - 29 of 30, 16 of 20
     - not run
   * - Commit 8678421 (merges, second line writes and reads at the top of the table)
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Commit d0aa763 (the late merge with two pause lengths)
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The first round left five survivors in the pending-line table, which the
table reaches now that it fills:

.. code-block:: text

   survivor 102 (control): rtl/fup_hazard.v:234: u_hazard.entry[36].pending[1] stuck at 0
   survivor 16 (all): rtl/fup_hazard.v:194: bit 28 of '{ENTRIES{alloc0}} & hit0' stuck at 0, in the logic of u_hazard.newest_next
   survivor 98 (control): rtl/fup_hazard.v:234: u_hazard.entry[38].pending[1] stuck at 0
   survivor 102 (control): rtl/fup_hazard.v:238: bit 1 of the value after 'pending <= pending_one;' inverted, in the logic of u_hazard.entry[34].pending
   survivor 107 (control): rtl/fup_hazard.v:262: u_hazard.accept0 stuck at 1 in 'after_tail & accept0', in the logic of u_hazard.issue[16].load

Each run entry's table is emptied by its drain, so the lookup allocates the
lowest free entry, and only a table held by line writes with mc_cmd_ready
low reaches the top. The full run now holds up to 42 line writes and then
merges a partial write into the line at the top, writes one line twice four
entries apart and reads it, and merges a partial write in the beat of the
earlier write's last DATA slot, with that write's own data after a pause and
the line write at the head of the issue list once mc_cmd_ready rises. The
burst builder takes three line writes and returns their entries while
mc_cmd_ready is low, so the line lands three entries below the count held.

A pending count of 2 lasts one cycle, in the lookup of a merge whose window
carries the earlier write's last DATA slot. With bit 1 stuck at 0 the line
reads ready in that cycle and leaves before the merge's data is staged, which
shows at mc\_ only when the line write is at the head of the issue list and
the merge's data comes after a pause. A first version of the new runs, not
committed, held as many line writes as the entry it aimed at, and caught
only the newest-bit mutant (seed 11: 30 of 30, 16 of 20), because the line
then landed three entries lower. Copies of the mutants made by hand in
scratch RTL, built without the RTL's assertions, showed that and then failed
the committed runs with a line write of wrong data or a read that never
drains, while the RTL as it is passed:

.. code-block:: text

   entry 36, pending bit 1 stuck at 0, testbench of 8678421:
   ERROR at 41358.425 ns: line write for write tag 18db line 148da2690b33 (flit 2044 slot 1 epoch 1) carries wrong data in bytes feda62bccca12695
   entry 28, newest bit not cleared, testbench of d0aa763:
   ERROR at 39783.128 ns: line written twice behind 31 line writes, then read: not drained after 12.5 us: 0 flits queued, 32 of 32 credits, 1 requests without a command

The second round's seed 23 left entry_closed[34] inverted, which the first
draws of run k08 had explained by entry 34 never being open. An open entry
with that mutant reads as closed on alternate cycles, so the late merge runs
after pauses of 120 and 121 lclk cycles to meet both. The third round leaves
no survivor in the table's top entries. Its survivors and their reasons:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Change
     - Reason
   * - 7, 5
     - Pair 3 of the staging writer takes the carried entry for every slot
     - Equivalent, by the carry mask proof (runs k08 and k10).
   * - 7, 7
     - Second stage of the mclk snapshot request synchronizer inverted
     - The written reason of k08: the mclk copy is taken before the request
       is seen one hclk cycle late, at the specified periods.
   * - 7, 92 and 11, 105
     - FLITS bits 29 and 23 held at 0
     - They need 2^29 and 2^23 flits, far beyond the bench's time.
   * - 11, 107
     - The place after the tail of the issue list loaded for the second
       request alone
     - Equivalent. The second request is taken alone only when no first
       request is offered, and the room test keeps two places free ahead of
       every pair, so the record lands on a free place past the new tail,
       which the next append overwrites before the head reaches it.
   * - 23, 99
     - pending_base[1] of entry 2 stuck at 0
     - The written reason of k08: the count less the staged decrement is
       never 2 or 3, which a monitor in a scratch copy of the RTL showed and
       no proof covers.

The full run simulates 62 us in place of 32 us. The runs were made on
commit cbf3893's RTL with the testbench of each commit in the working tree,
not from clean clones.
