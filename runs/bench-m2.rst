Mutation runs, bench-m1 and bench-m2
====================================

The sign-off command's mutant check was first run on the top configuration
when the bench first passed (run bench-m1)::

    FAIL  mutants      0 of 2 items passed, 300 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The survivors showed what the bench did not reach: sessions only ever lived
in way 0 of most slices, displacement was exercised on one slice and one
occupant, the failure log was read with one command in flight, and no
core-side register read met a changing value. The bench then got a
displacement of each of the four occupants on every slice under traffic, a
live session in every way of every slice, failure-log reads after each
failure with two commands in flight, and register reads with a slow core
clock (run bench-m2)::

    PASS  mutants      2 of 2 items passed, 264 s

.. list-table::
   :header-rows: 1

   * - figure
     - bench-m1
     - bench-m2
   * - mutants caught, all
     - 25 of 30
     - 27 of 30
   * - mutants caught, control
     - 13 of 20
     - 19 of 20
   * - line coverage
     - 99.6%
     - 99.6%
   * - branch coverage
     - 99.2%
     - 99.2%

Three survivors of the top's draw remain, each believed unobservable at the
ports by reading the RTL: a reserved entry bit written as one, the
realignment's shift constant (with 44- and 64-byte headers no shifted byte
reaches the output), and a write to the update engine's second in-flight
record that the next send always overwrites. None was proved.

The slice configuration draws its own mutants from the slice's modules. In
CI it first caught 26 of 30 (the bar) and 17 of 20. Its survivors were a
template address bit that headers never set, the delete's finish condition,
two commit-path enables, an occupant probe enable and a reserved write-mask
bit. The bench then relocated sessions onto templates across the whole index
range, mixed relocations with installs, moves and deletes on one slice, and
interleaved other sessions' lookups with each move (run bench-m3): 27 of 30
and 18 of 20, with the top's draw unchanged at 27 of 30 and 19 of 20.

Four of the slice's survivors are believed unobservable at the top's ports,
by reading the RTL, and none was proved: an epoch flag register enable
whose value is only read when it cannot differ, an occupant counter that
the next displacement reloads, a delete that finishes a few cycles later
within the 64-cycle allowance, and a stored OK that should be OK_MOVED,
which the top counts alike.
