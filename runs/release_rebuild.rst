Rebuild of release 1.1
======================

Release 1.1 (commit f614674) was rebuilt from its commit on 2026-12-26 with
``make release-build``. The target exports the commit with ``git archive`` into
``build/release_1.1/src`` and runs that tree's own make there, with the results
in a build folder of its own (``build/release_1.1/src/build``). Synthesis and
layout ran on 4 threads, where the release runs of 1.0 and 1.1 used 8. The
output of every command below is kept in ``build/release_1.1.log``, which is
not committed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command (UTC, 2026-12-26)
     - Time
     - Result
   * - ``make release-build RELEASE=1.1 RELEASE_TARGET=layout PNR_THREADS=4 SYNTH_THREADS=4``,
       from 14:22:14, on an empty folder
     - 8 min 43 s
     - synthesis and both revisions to GDS, exit 0
   * - ``make release-check RELEASE=1.1``, at 14:36:10
     - 1 s
     - 4 of 4 checksums equal ``eco/released.sha256``, exit 0
   * - ``make release-check-selftest RELEASE=1.1``, at 14:36:11
     - 1 s
     - the wrong checksum fails the check, exit 0
   * - ``make release-build RELEASE=1.1 RELEASE_TARGET=eco1-layout PNR_THREADS=4 SYNTH_THREADS=4``,
       from 14:36:15
     - 1 min 40 s
     - start check passes on both revisions, both layouts with change 1 written, exit 0

The second build exported the sources afresh but kept the build folder, since
it held a build of the same commit. Its make therefore reused the layouts of
the first build, and the release's own start check compared them again with
the released checksums before change 1 was made.

Released layouts
----------------

``make release-check`` first found the release's copy of
``eco/released.sha256`` equal to that of the current checkout, then printed the
rebuilt checksums and compared them with the file::

    release 1.1: its eco/released.sha256 equals this checkout's
    50601960899fe56c48a694f0365335d07fb330c110b42fe7202eee1ebe433d2e  build/flow_a/results/sky130hd/roa/base/6_final.odb
    16d56fc76360964a988b0ae9ad4cccf46173e4d4ed2b0207c890ed77b5756fbb  build/flow_a/results/sky130hd/roa/base/6_final.def
    94f06e9a44e8a4f5ed5ad25cdd32f2fcafae52e97a33be89e81fb15f5ba52da9  build/flow_b/results/sky130hd/roa/base/6_final.odb
    a94af0fc37ef975576053e1df7d0b62abc6d0788f88843062afd8549acf28ff9  build/flow_b/results/sky130hd/roa/base/6_final.def
    build/flow_a/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_a/results/sky130hd/roa/base/6_final.def: OK
    build/flow_b/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_b/results/sky130hd/roa/base/6_final.def: OK
    release 1.1: the rebuilt layouts are the released ones

Layouts with change 1
---------------------

The layouts with change 1 were compared by ``sha256sum`` with those that the
release 1.1 run left in its build folder. All four files are equal.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (rebuild and release 1.1 run)
   * - ``build/flow_a/results/sky130hd/roa/eco1/6_final.odb``
     - ``c99e32881fca6e6e22d4324602427a882168b0e854a53dc5203c39b116773512``
   * - ``build/flow_a/results/sky130hd/roa/eco1/6_final.def``
     - ``c9bfb644bc6b703a20f25e257253f6243b8f6b574b126d30f82b251a74d02efb``
   * - ``build/flow_b/results/sky130hd/roa/eco1/6_final.odb``
     - ``2343bd391cb7f4b5d7308325f97f8da2c762ef6c22660f7c53254ab55365e7c6``
   * - ``build/flow_b/results/sky130hd/roa/eco1/6_final.def``
     - ``6dc4396148e75f9fd3fa00cdf0844149e54f05ad0787e0f671c14f0b5316a7b3``

These checksums are not held in a file of the repository, so no target checks
them.

Failures on bad inputs
----------------------

Each check was run once on an input that must fail it:

.. list-table::
   :header-rows: 1

   * - Input
     - Output
   * - ``tests/cases/eco/wrong_a.sha256`` (one digit of revision A's database
       changed), through ``make release-check-selftest``
     - ``build/flow_a/results/sky130hd/roa/base/6_final.odb: FAILED``, and the
       check fails
   * - the exported tree's ``eco/released.sha256`` with one digit changed,
       restored afterwards
     - ``release 1.1: its eco/released.sha256 differs from this checkout's``, exit 2
   * - ``RELEASES=1.1:0123456789abcdef0123456789abcdef01234567``, a commit
       that the clone lacks
     - ``release 1.1: commit ... is not in this clone``, exit 2, the build
       folder left as it was
   * - ``RELEASE=1.2``, a name that the table lacks
     - ``release: give RELEASE=NAME, one of: 1.0 1.1``, exit 2

Verdict
-------

The rebuild of commit f614674 gives the released databases and DEFs of both
revisions exactly, and the layouts with change 1 exactly as the release 1.1 run
made them, on 4 threads against the release runs' 8.

Not run: the rebuild of release 1.0 (``make release-build RELEASE=1.0``), the
sign-off, own checks and views of the rebuilt layouts, and a comparison of the
GDS, which carries its write time. The change 1 layouts were not built from an
empty folder but on the first build's layouts, as ``make signoff`` also makes
them.

Release 1.2
-----------

After the release 1.2 run, ``make release-build RELEASE=1.2 PNR_THREADS=8
SYNTH_THREADS=8`` exported commit 8048dee into a build folder of its own and
ran ``make layout`` there, and ``make release-check RELEASE=1.2`` held the
rebuilt databases and DEFs of both revisions to ``eco/released_1_2.sha256``,
the checksums of the release 1.2 run's layouts, on 2026-12-26::

    release 1.2: its eco/released.sha256 equals this checkout's
    release 1.2: against eco/released_1_2.sha256
    build/flow_a/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_a/results/sky130hd/roa/base/6_final.def: OK
    build/flow_b/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_b/results/sky130hd/roa/base/6_final.def: OK
    release 1.2: the rebuilt layouts are the released ones

Sign-off, the own checks and the views were not run on this rebuild.
