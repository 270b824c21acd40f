Release worktrees and the lock
==============================

Commit 343252a put the compact level's limits file,
``signoff/longridge_dptx_compact.limits.toml``, under the lock, so the
checkout of every release commit lacked it. In run lock-14 (25 December
2026, main line at 343252a) we added a detached worktree of each release
beside the main checkout and ran ``signoff lock`` in it, first as the commit
has it and then with the missing files copied from the main checkout
(``cp -n``, so that no file of the commit could be replaced). The commands
per release are in the README, section Earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 15 15

   * - Release
     - Commit
     - Locked files the commit lacks
     - Lock before
     - Lock after
   * - 2.1
     - 48ab889
     - ``signoff/longridge_dptx_compact.limits.toml``
     - FAIL, 1 of 16
     - PASS
   * - 2.0
     - 1d11b8f
     - the above and ``signoff/longridge_dptx_uhd_1500.limits.toml``
     - FAIL, 2 of 16
     - PASS
   * - 1.3
     - a5f9f4b
     - the above, ``signoff/longridge_dptx_uhd.limits.toml`` and
       ``eco/tb_uhd.patch``
     - FAIL, 4 of 16
     - PASS
   * - 1.2
     - ce4962e
     - the above and ``eco/tb13.patch``
     - FAIL, 5 of 16
     - PASS
   * - 1.1
     - cdb939b
     - the same five as 1.2
     - FAIL, 5 of 16
     - PASS

Release 1.1 before and after the copies::

   fail files: 5 of 16 locked files are missing or changed: eco/tb13.patch, eco/tb_uhd.patch, signoff/longridge_dptx_compact.limits.toml, signoff/longridge_dptx_uhd.limits.toml, signoff/longridge_dptx_uhd_1500.limits.toml
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

   pass files: 0 of 16 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The others gave the same lines with their own lists. Every file the lock
named was absent from the worktree, and every locked file that a commit
has equals the main checkout's copy. Only the lock check was run. None of
the worktrees was built, and ``make signoff`` was not run in any of them
with the copies.
