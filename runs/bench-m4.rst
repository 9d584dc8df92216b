Core reset bench checks, run bench-m4
=====================================

Run bench-m4 is the sign-off command's function checks of both levels
(``--only lock,design,bench,coverage,mutants``) after two changes to the
core reset, at commit 7ba8d0d, with the bench's new reset checks in the
``core_reset`` run.

Cause
-----

The bench's port monitor checked ``ing_ready`` and ``egr_valid`` from the
second core edge of a reset only, so the edge after ``core_rst_n`` fell was
never judged. From that edge it now checks that neither is high and that
the egress data, meta and last are zero. A new case resets 0.3 ns after an
edge that took a second beat, with the next first beat on offer, and the
source keeps a beat that was not taken on offer through the reset. On the
RTL of commit bab1874::

    ERROR at 2911.5 ns: ing_ready high at edge 1 of the core reset
    ERROR at 2911.5 ns: egr_valid high at edge 1 of the core reset
    ERROR at 3216.5 ns: header 116 (TEID 145d1ee6, slice 2, taken at cycle 2912, ...): status 0100c040, model 0000c040; ...

A second new case pushes four ``STAGE`` commands, twelve installs of one
slice that all end ``FULL`` and a ``COMMIT_TEMPLATE``, resets the core at
one of 41 offsets from the last push, then installs a session on the
template in every slice and compares the eight rewritten headers. With
the port fix alone in place, on the old update engine::

    ERROR at 6154.5 ns: commit behind a busy slice, core reset 86 cycles after the last push: template 3 new in slices 1 3 5 7 only
    ERROR at 7921.5 ns: ... 88 ...: template 3 new in slices 0 1 3 4 5 6 7 only
    ERROR at 28162.5 ns: commit with every slice idle, core reset 7 cycles after the last push: template 3 new in slices 1 3 5 7 only
    ERROR at 31918.5 ns: stage cut, commit after the clear, core reset 86 cycles after the last push: template 3 new in slices 0 1 3 4 5 6 7 only

Fix
---

``ing_ready`` and the egress outputs are gated with the synchronized core
reset. A broadcast command waits until no slice has a command queued or in
hand and goes to every slice at one edge, and the top holds the slices'
reset register out of the reset for four cycles after the send. That first
form still failed at three offsets::

    ERROR at 18981.5 ns: commit behind a busy slice, core reset 138 cycles after the last push: template 3 new in slices 1 3 5 7 only
    ERROR at 27449.5 ns: commit with every slice idle, core reset 6 cycles after the last push: template 3 new in slices 1 3 5 7 only

The ingress and dispatch slot phases were reset with the top, so they
stopped, and the slices of columns 0 and 2 never reached the token edge
that the commit waits for. The phases are now held out of the reset with
the slices. Every run passes, and each sweep sees both outcomes::

    core_reset: commit behind a busy slice: all old after a reset at 84 ... 137; all new at 138 139 140 141 142 143 144
    core_reset: commit with every slice idle: all old after a reset at 3 4 5; all new at 6 7 8 9 10 11
    core_reset: stage cut, commit after the clear: all old after a reset at 86 ... 136; all new at 137 138 139 140 141 142

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bench-m2
     - bench-m4, top
     - bench-m4, slice
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - RTL simulation, all runs
     - not recorded
     - 3.4 s
     - 3.0 s
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.6%
     - 99.6%
     - 100%
   * - branch coverage
     - 99.2%
     - 99.3%
     - 100%
   * - core cycles per update per slice
     - 63
     - 63
     - 63

The gate-level runs of the bench (sign-off's gatesim check) were not run
here; they run with each level's full sign-off.

Surviving mutants
-----------------

The draws of this run are not those whose survivors are traced in
``runs/signoff.rst``: the RTL changes moved the drawn mutants. The CI run
of commit 007e741 drew the same figures (27 of 30 and 19 of 20 at each
level) and these survivors, read from its ``mutants.csv``. The reasons
come from reading the RTL; none was traced in simulation for this draw,
none was proved equivalent by a tool, and no test was added for them.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reason from the RTL
   * - slice 6
     - a clock gate's test enable stuck at 0
     - the bench holds ``scan_en`` low in every run, so the test enable is
       0 anyway; only the gate-level scan shift simulation drives it
   * - slice 19
     - ``read_epoch`` loads on every cycle
     - as for slice 19 in ``runs/signoff.rst``
   * - slice 25
     - a found ``DELETE`` does not finish in the decide state
     - it finishes later through the record state with the same status,
       within the command's 64 cycles, as slice 23 in
       ``runs/signoff.rst``; not traced
   * - slice 101 (control)
     - the result register ignores ``commit``, so a moving install
       reports OK instead of OK_MOVED at the slice
     - as for slice 101 in ``runs/signoff.rst``: the top counts both as
       OK and logs only failures
   * - top 2
     - bit 0 of ``record_kept`` stuck at 1 in one of the two comparators
       that pick the place of slice 4's failure record
     - for the second place's comparator, the second place is also loaded
       when no record is kept, and it is loaded again before it is read;
       for the first place's, the install into slice 4's full set would
       log a stale ``FAIL_KEY``, which the bench checks. Which comparator
       was drawn was not traced
   * - top 6
     - bit 1 of the incoming header size (44 or 64 bytes, bit 1 zero in
       both) inverted in slice 0's realign shift
     - the shift between IPv4 and IPv6 headers becomes none. From IPv4 to
       IPv6 the new 64-byte header fills the window; from IPv6 to IPv4 the
       window held no inner byte, so its valid count is 44 and the second
       stage clears bytes 44 to 63 whatever the shift
   * - top 21
     - bit 25 of a session way's write data stuck at 1
     - bit 25 lies in the entry's unused field (bits 50 to 0), which
       nothing reads, as for top 21 in ``runs/signoff.rst``
   * - top 94 (control)
     - an install that finds its key in a full candidate set also loads
       the occupant registers
     - the command finishes with ``EXISTS`` in the same cycle, and the next
       displacement loads the occupant registers again before they are
       read
