Sign-off from a checkout whose build/ is a folder of its own
=============================================================

Runs of ``make -j3 signoff`` (no flags) from clean clones, each on this machine (15 cores),
in an empty environment (``env -i PATH=... PDK_ROOT=/opt/pdk HOME=``) unless it says
otherwise.

Failing run: commit 9e4addb, build/ a folder of the clone
---------------------------------------------------------

Exit 2 after 23 min 57 s. The tile's sign-off passed (``SIGNOFF PASS tof3_tile: 30 passed``);
make stopped at ``signoff-sram-gates`` before the top's sign-off had started:

::

   g_lane[0].u_lane_mem.u_bank_q_gate.u_cell 0 seen build/checks/sram_gates seeds 1 2 3
   g_lane[0].u_lane_mem.u_bank_q_gate.u_cell 1 error build/checks/sram_gates seeds 1 2 3; seed 1: no trace; seed 2: no trace; seed 3: no trace
   ...
   SRAM GATES FAIL (6 seen, 0 equal of 12 faults)
   RUN ACCEPT FAIL: 6 of 12 faults neither covered nor listed with this run
   make: *** [signoff.mk:93: signoff-sram-gates] Error 2

The stuck-at-1 runs ended with ``verdict: traced`` (the judge notes "no trace" only after
that test; the log of lane 0's bank gate, seed 1, printed its trace's checksum,
8aa4e70cc8cfa050), and no trace file was in ``build/checks/sram_gates``. Each lay in the
batch's output folder, in the part that keeps a row's writes below the working folder
(``tools/README.rst``). The same commit in a clone whose ``build/`` was a link to an empty
folder under ``/var/cache``, in the shell's own environment, exited 0 in 44 min 39 s, with
the traces in the part that keeps the other writes.

Diagnosis: the simulator's batch keeps a row's writes below the working folder apart from
the others; the macro that runs the rows (``tools/tools.mk``) copied back only the others,
so the SRAM capture gates' check saw its traces only when ``build/`` led outside the
checkout. The release runs of releases 2.6 to 2.9 passed that check, so their ``build/``
was such a link; this is read from their passing, not from a record of their setting.

Fix
---

- b91f880: the macro copies the run folder's files back from both parts. On the failing clone,
  ``make sram-gates`` then passed (``SRAM GATES PASS (6 seen, 6 equal of 12 faults)``) and
  ``make sram-gates-fault`` passed; ``make sram-gates`` also passed in the linked clone.
- 43e8f0d: ``make sram-rows-copy`` runs two rows of a small bench into a folder below
  ``build/`` and into one linked from ``build/`` to a new folder outside the checkout, and
  fails unless both rows' files land. With 9e4addb's macro it failed on the failing clone
  (``build/checks/rows_copy/below: row 0's file did not land``); with b91f880's it passes.
  ``make sram-rows-copy-fault`` runs rows that write elsewhere and passes only when the
  check finds the files missing. Both are in CI (``ci-unit``) and in ``make signoff``.

Passing runs
------------

- Commit b91f880, build/ a folder: exit 0 in 48 min 52 s. ``SIGNOFF PASS tof3_tile: 30
  passed``, ``SIGNOFF PASS tof3_top: 32 passed``, ``SRAM GATES PASS (6 seen, 6 equal of 12
  faults)``; the top's setup +0.918 ns (slow), hold +0.076 ns (fast), 51.78 mW. The eight
  checksums of ``scripts/view_checksums.py`` equal release 2.9's in the release notes.
- Commit 43e8f0d, build/ a folder: exit 0 in 51 min 33 s (3,093 s). ``SIGNOFF PASS
  tof3_tile: 30 passed``, ``SIGNOFF PASS tof3_top: 32 passed``, both rows' files landed in
  ``make sram-rows-copy``, its fault run found them missing, every own check passed; the
  eight view checksums equal release 2.9's.
- CI (``.ci/run``) of commit 43e8f0d from a clean clone in an empty environment: exit 0 in
  498 s, ``make sram-rows-copy`` and its fault run among its steps.
