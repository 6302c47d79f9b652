Sign-off of release 1.3
=======================

Release 1.3 rests on this run. It was made on a clean checkout of commit
b020cd3 with an empty build folder, on 8 threads for the layouts and 12 cores
for each sign-off (``SIGNOFF_JOBS=12``), on 2026-12-27:

* ``make signoff SIGNOFF_JOBS=12``, from 00:17:58 UTC: synthesis, both
  revisions laid out on the released floorplans, and revision A's whole
  sign-off, which passed at 01:40. Revision B's sign-off then started. At
  01:58 a compiler process of its coverage build was killed together with the
  build of an own self-test that was being stopped on the same machine, and
  its coverage check failed on that (``make exited with 2: ...
  Vbench_roa_tb__0.o] Terminated``). The run was stopped at 02:02.
* In the same checkout and build folder, from 02:02: ``make signoff
  SIGNOFF_JOBS=14 SIGNOFF_STEPS="signoff-b check-clocks-b"``, which ran
  revision B's whole sign-off again from an emptied folder and then its clock
  check, to 03:00:46; and beside it the other own checks of ``make
  signoff`` (``SIGNOFF_STEPS`` set to the remaining 14 steps), from 02:03 to
  02:18:09. Together with the layout and revision A's sign-off above, all 18
  steps of ``make signoff`` passed.
* ``make -j4 views PNR_THREADS=1``, from 00:31:47, once both layouts existed,
  in the same build folder while the sign-offs went on, then ``make
  views-selftest``, to 00:58:02. Every view check passes on both revisions,
  each pin table equals the released one, and every view check fails on each
  of its cases, as it must.

::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    2 passed, 0 failed     (signoff-b, check-clocks-b)
    14 passed, 0 failed    (the other own checks)
    views of revision A: all checks pass
    views of revision B: all checks pass
    timing views of revision A: all checks pass
    timing views of revision B: all checks pass
    views self-test: every check fails on its cases
    timing views self-test: every check fails on its cases

Release 1.3 changes the testbench, adds an own model of the SRAM macro that
sign-off uses in the bench, gate-level and mutant runs, and changes no RTL,
constraint or layout file. Both layouts came out equal to release 1.2's::

    $ sha256sum -c eco/released_1_2.sha256
    build/flow_a/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_a/results/sky130hd/roa/base/6_final.def: OK
    build/flow_b/results/sky130hd/roa/base/6_final.odb: OK
    build/flow_b/results/sky130hd/roa/base/6_final.def: OK

Every layout figure therefore equals release 1.2's (run record *Sign-off of
release 1.2*). The figures that the testbench gives differ: the power comes from
the ``workload`` run, which now also rewrites every offset in the middle of
line 5, and the function checks ran the new runs.

The own checks gave release 1.2's figures on both layouts: core clock skew at
ss of 0.219 ns (A) and 0.305 ns (B) against 0.40 ns, all 11 scan chains
shifting, the four-state simulation clean, every SRAM pin behind its own gate.

Each sign-off ran with ``--record``, so the rows of both configurations were
written to ``runs/signoff.csv``, which is committed from this run.

A first release run
-------------------

A first release run, on commit 6c70579 from 22:46:35 on 2026-12-26, built both
layouts equal to release 1.2's and passed ``make views``, but revision A's
sign-off failed its coverage check::

    ERROR coverage     1 of 2 items passed, 2988 s
            error run: run test=workload of roa_tb does not pass: BENCH FAIL: 32 failures,
            after: [443.9 us] workload: 32 SRAM port edges with no access in their cycle or the one before

The second rule of the SRAM port monitor (no port edge without an access
outside reset and test mode) read a flag that the testbench drove from an
``always @*`` and took the time it fell from a process woken by it. Verilator
dropped both in the builds of the bench and mutant checks, so the rule was
inert there, and kept them in the coverage build, where the model's window
after each core reset counted from a time that never moved. The run was
stopped during revision B's sign-off. Commit e1d1380 lists the testbench's
sensitivity, and commit b020cd3 takes the flag's last high time at the port
edges; the twelve runs then passed in the bench and coverage builds by hand
before this run was started.

Figures
-------

.. list-table:: Sign-off's figures of both revisions in this run
   :header-rows: 1

   * - Figure
     - A
     - B
   * - verdict
     - PASS
     - PASS
   * - setup slack, ``func``, ss / tt / ff (ns)
     - +0.843 / +3.719 / +4.473
     - +0.793 / +4.016 / +4.394
   * - hold slack, worst over the modes and corners (ns)
     - +0.092
     - +0.103
   * - setup slack, ``shift`` and ``capture``, ss (ns)
     - +3.250
     - +2.969
   * - power at the workload (tt, 5 mW counted per SRAM)
     - 82.64 mW (release 1.2: 82.65)
     - 82.64 mW (release 1.2: 82.66)
   * - static drop, worst rail
     - 0.20% (3.55 mV)
     - 0.20% (3.61 mV)
   * - DRC markers, LVS, nets over an antenna rule
     - 0, pass, 0
     - 0, pass, 0
   * - bench: ``rtl_simulation_s``, line cycles
     - 22.3 s, 1,024
     - 23.7 s, 1024
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control logic (standard draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The survivors of the standard draw on revision A are the enable synchronizer's
unreset first stage of link 11 (open, since the specification leaves the
outcome open) and the unreset packet state of link 10's aligner (argued
unobservable). The verification plan, Surviving mutants, gives both in full,
with the second draw (seed 7).
