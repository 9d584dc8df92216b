Haldena-TRE specification
=========================

Haldena-TRE relays N9 GTP-U tunnels in an intermediate UPF. For each
tunneled packet it receives the 64-byte outer header window from the
parser, looks up the incoming TEID in a session table, writes a new outer
IPv4 or IPv6, UDP and GTP-U header for the next hop, and hands the window to
the buffer manager. Headers whose TEID is not installed go out unchanged and
flagged, for the slow path. The chip carries four engines, each serving
400 Gb/s of minimum-size tunneled packets.

The engine is built in ASAP7 and closed at 1.0 GHz in the SS corner
(0.63 V, 100 C). It has eight identical hardened slices ``tre_slice``, each
with its own session table, and a top level ``tre_top`` with the ingress,
dispatch, merge and egress paths, the AHB-Lite register port and the
session-update engine. Ports, registers, byte rules and the outcome of
every request are given in the interface document (Haldena-TRE interface);
this document describes how the engine meets them.

Rate and size
-------------

A minimum tunneled frame is about 80 bytes, plus 20 bytes of preamble and
inter-frame gap, so 400 Gb/s is 500 M headers/s. At 1.0 GHz the engine must
take one header every two cycles. A window is two 256-bit beats, so ingress
and egress each move one beat every cycle.

All headers of one session go to the same slice, selected by a hash of the
TEID, so every slice must run at the full header rate on its own. The
number of slices sets the capacity (1,024 sessions each) and not the
throughput. Eight slices give 8,192 sessions.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - limit of the specification
   * - ``tre_slice``
     - 26,000
     - 52,000
   * - ``tre_top`` own logic
     - 45,000
     - 90,000
   * - engine, eight slices
     - 224,000
     -

The top's figures were raised after its first synthesis, because the
13-header egress buffer and the link registers outgrew the first estimate.

``NUM_SLICES`` is 8 or 6, whichever brings the engine nearest 224,000
cells at the first synthesis. The count and the choice are recorded in the
run records.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0 ns (10 ns in scan shift)
     - ingress, dispatch, slices, merge, egress, update engine, counters
   * - ``fab_clk``
     - 2.5 ns (10 ns in scan shift)
     - AHB-Lite slave and the write side of the command FIFO

The two clocks are asynchronous. Each reset pin is asserted
asynchronously and released through a two-flop synchronizer
(``tre_reset_sync``) in its own domain, and the fabric reset pin also
through one in the core domain. The synchronizers and the egress port
register are the only flops with an asynchronous reset, because no ASAP7
scan flop has one. Every other register resets synchronously from a
synchronizer output. In ``scan_mode`` the synchronizers are bypassed from
the pins, so the tester controls the reset. The slices receive the
synchronized core reset through one register per slice, as a synchronous
input. That register, and the slot phases of the ingress and the dispatch
spine that the slices follow, are held out of reset for four cycles after
the update engine sends a broadcast command, so that every slice applies
the command before a core reset reaches it.

The record of sends that keeps this hold survives a core reset. The
fabric reset, through its synchronizer in the core domain, clears the
record and ends the hold at once. A power-up asserts both resets, so no
power-up value of the record or of the engine's send flag holds a slice
out of the power-up reset: every slice is in reset from the second core
edge of it (the top's register per slice, then the slice's own), and so
is every slice at a core reset that follows no broadcast. A reset of both
domains cannot be told from a power-up, so it takes the slices into reset
without the hold, and a broadcast command sent in the four cycles before
it may have reached some slices and not others; software writes the
templates, source addresses and staging register again after such a
reset, as after power-up.

Each reset is also synchronized into the other domain. The command FIFO is
held in reset on each side while either reset is asserted, because both
clocks must run during a reset. This is what keeps a reset of one domain
from replaying or losing half of a command: a FIFO whose pointers were reset
on one side only would replay old entries into the cleared table.

Core reset alone
   Every header inside the engine is lost. ``ing_ready`` is gated with
   the synchronizer output, which follows the pin at once, because the
   register that drives it keeps its value until the next edge. The
   egress valid, data, meta and last are gated by a register of the
   egress port, which the synchronizer output clears at once and which
   opens one edge after the release, while the output registers are
   still clear from the reset. The per-slice
   command queues, the counters and the failure log are
   cleared. After the release every slice clears its session table in 256
   cycles, and ``ing_ready`` rises when all slices have finished. The fabric
   side answers accesses to core-side registers and to the command window
   with ERROR until it sees the release, and a core-side read that is
   waiting when the core enters reset also ends with ERROR.

Fabric reset alone
   The AHB-Lite slave, the written-word flags and the command FIFO are
   reset. Commands already taken into the core domain finish. Headers are
   not affected.

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - domain
     - function
   * - ``tre_ingress``
     - core
     - port registers and skid buffer, beat pairing, well-formed check,
       TEID extraction, slice hash, slot phase alignment, egress credits
   * - ``tre_dispatch``
     - core
     - header beats broadcast eastward, one register per slice column,
       per-slice valid and the phase bit
   * - ``tre_merge``
     - core
     - eastward OR-merge of slice outputs, one register per column
   * - ``tre_egress``
     - core
     - buffer of 13 headers, credit return, output registers
   * - ``tre_ahb_slave``
     - fabric
     - AHB-Lite slave, fabric-side registers, command window
   * - ``tre_cmd_cdc``
     - both
     - command FIFO (fabric to core), register read request and reply
       (core to fabric), status synchronizers
   * - ``tre_update_engine``
     - core
     - command decode, slice select, a queue per slice, two commands in
       flight per slice, result collection and failure log
   * - ``tre_counters``
     - core
     - per-slice header, miss and command-result counters

Synchronizers, reset synchronizers, clock gates and SRAMs sit behind the
wrappers ``tre_sync``, ``tre_reset_sync``, ``tre_clock_gate``,
``tre_sram_256x128``, ``tre_rf_128x64`` and ``tre_sram_64x256``.

Slot phase
~~~~~~~~~~

A slot is two core cycles. In every slice a header owns phase 0 of its slot
at every stage, and the update unit owns phase 1. The ingress toggles a
phase bit every cycle from reset and dispatches first beats only in phase 0.
The phase bit travels through the dispatch registers with the beats, as
``hin_phase``, so each slice follows the ingress phase although the
dispatch depth differs by column.

Flow control
~~~~~~~~~~~~

Flow control is by credit, so the slices and the merge never stall. The
ingress issues a header only when the egress buffer has a free header slot
for every header in flight. The credit loop at the latency limit is:

.. list-table::
   :header-rows: 1

   * - part of the loop
     - cycles
   * - dispatch to the egress buffer, at most
     - 21
   * - second beat leaves
     - 1
   * - credit return pipeline
     - 3
   * - credit register
     - 1
   * - total
     - 26

At one header every two cycles, 26 cycles hold 13 headers, so the buffer
holds 13 headers (26 beats of 289 bits, 7,514 flops). With ten credits the
engine would reach only 0.38 to 0.48 headers per cycle. The buffer's data
registers are clock-gated by their write enable.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - ingress register, second beat, TEID and slice hash
     - 3
   * - spine dispatch (column k: k + 1) and merge (column k: 4 - k)
     - 5
   * - slice, ``hin`` to ``hout``
     - 11
   * - egress cut-through and output register
     - 1
   * - total, limit 24
     - 20

The phase alignment can add one cycle. Because dispatch and merge together
take five stages for every column and every slice has the same latency,
headers leave the slices in dispatch order and never meet at the merge.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - memories
     - function
   * - ``tre_slice_in``
     -
     - link registers, beat capture, TEID side band
   * - ``tre_way_hash``
     -
     - TEID scrambler and four H3 hashes of the scrambled key, 8-bit index per way
   * - ``tre_session_way`` (x4)
     - one ``fakeram_256x128`` each
     - read in phase 0, key compare in the read cycle, write registered beside the SRAM and landing at the next phase-1 edge
   * - ``tre_lookup_select``
     -
     - hit select, entry decode, miss flag
   * - ``tre_seq_table``
     - four ``fakeregfile_128x64``
     - sequence number and epoch, read, increment, write back, forwarding
   * - ``tre_template_table``
     - one ``fakeram7_64x256``
     - peer template read
   * - ``tre_hdr_delay``
     -
     - window assembly, held for the lookup latency
   * - ``tre_rewrite``
     -
     - new outer header, lengths and IPv4 checksum, two stages
   * - ``tre_realign``
     -
     - inner byte shift and masking, two stages
   * - ``tre_slice_out``
     -
     - link registers
   * - ``tre_table_update``
     -
     - commands as pipeline tokens, staging register, source addresses,
       table clear

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - per slice
     - organisation
     - content
   * - ``fakeram_256x128``
     - 4
     - single port, 256 words of 128 bits
     - one session way
   * - ``fakeregfile_128x64``
     - 4
     - one read and one write port, 128 words of 64 bits, bit mask
     - two sequence records per word
   * - ``fakeram7_64x256``
     - 1
     - single port, 64 words of 256 bits
     - peer templates

Nine macros per slice make 72 in the engine. The macro area of a slice is
4 x 16.72 x 84.0 + 4 x 8.36 x 33.6 + 33.25 x 46.8 = 8,298 um2.

Session entry, 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127
     - valid
   * - 126:95
     - key TEID
   * - 94:63
     - outgoing TEID
   * - 62:57
     - template index
   * - 56:51
     - QFI
   * - 50:0
     - zero

Sequence record, 32 bits: bits 31:16 the sequence number, bits 15:8 the
relocation epoch, bits 7:0 zero. The record of way ``w`` at index ``i`` is
in regfile ``w``, word ``i / 2``, half ``i mod 2`` (half 1 in bits 63:32).
The record is found from the way index alone, so all four regfiles are read
in parallel with the template, without waiting for the selected entry.

The template format is given in the interface document. Source addresses
are registers in each slice, because an IPv6 address pair alone fills the
256-bit template word.

Pipeline
~~~~~~~~

Edges are counted from the edge that registers a header's first beat in
``tre_slice_in``. Even edges are phase 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - header
   * - e0
     - first beat and TEID registered (second beat at e1)
   * - e1
     - four way indices registered
   * - e2
     - session SRAMs read; the key compare runs in the read cycle
   * - e3
     - hit and entry per way registered; the template index of the hit is
       selected towards the template SRAM
   * - e4
     - template SRAM and the four regfiles read; selected entry registered
   * - e5
     - sequence record written back; lookup result registered
   * - e6, e7
     - rewrite
   * - e8, e9
     - realign
   * - e10
     - first beat at ``hout`` (second beat at e11)

The key compare is the tightest fixed path: SRAM read 218 ps plus the 10%
derate, the wire to the compare, a 32-bit equality and the register, about
550 ps, alone in its cycle.

Sequence loop
~~~~~~~~~~~~~

Headers of one session can reach a slice two cycles apart, so the record is
read, incremented and written back within two cycles. A header reads its
record at e4 (phase 0) and writes it at e5 (phase 1). Update tokens read at
phase-1 edges and write at phase-0 edges. A read never relies on the
regfile's read-during-write: every read is forwarded, per regfile, from the
write that lands at the same edge when the word matches. Every writer reads
the whole word one edge before it writes, with the same forwarding, so the
register copy of each write holds the complete new word and a matching read
takes it whole. The regfile itself is written through the bit mask: a
header writes only the sequence bits, a relocation only the epoch bits, and
an install or a move the whole record.

A token that changes entries issues its writes at its SRAM edge W (phase
1). Each session way registers the write beside its SRAM at W and performs
it at W + 2, the next phase-1 edge, so that the 128-bit entry crosses the
slice in a cycle of its own. The token reads records at W + 4 and writes
them at W + 5, two and three edges after the entry write, the same offsets
as a header's record read and record write after its entry read. A header
that read the old entry reads its record before W + 5 and sees the old
epoch. A header that read the new entry reads its record at W + 5 or later
and sees the new epoch, through forwarding at W + 5. A relocation is
therefore atomic, and the sequence number runs on through it. A move takes
its record from the forwarded value, so the session's count continues at
the new place. The next command probes only after the write has landed.

Update commands
~~~~~~~~~~~~~~~

Commands are three AHB-Lite words. The write to the last word pushes them
into the command FIFO, so a lost write can never shift the framing of later
commands, and a push whose first two words were not both accepted since the
last push is refused with ERROR. At one zero-wait write per fabric cycle the
port takes 133 M commands/s, above the 125 M/s that eight slices at one
command per 64 cycles need.

The update engine sends each command to the slice of its key (broadcast
commands to all slices) through a queue per slice. A slice holds two
commands: it works on one while the next waits, and the engine keeps a
credit of two per slice. A busy slice therefore never holds back the others
until its own queue is full. A broadcast command waits until no slice has
a command queued or in hand, and is then sent to every slice at the same
edge. Each slice applies it within five cycles, in its own slot phase, so
the four-cycle hold on the slices' reset register covers every slice, and a
core reset leaves all slices with the same templates, source addresses and
staging register.

Inside the slice a command becomes tokens in phase-1 cycles: probe passes
that read the candidate places, and one commit token that writes. An
install probes the key's four places; if all are taken it probes each
occupant's other three places (one pass per occupant, pipelined) and moves
the first occupant that has a free place. This is one level of
displacement. Every command finishes within 64 cycles.

The load that one level of displacement reaches was measured by a
simulation of the interface's install order on random keys of one slice:
the first ``FULL`` came at 75% load on average over 200 fills (60% to 85%),
against 47% without displacement. With linear hashes of the TEID itself,
consecutive TEIDs filled a slice to only 36% to 45% before the first
``FULL``, and 8,192 consecutive TEIDs all went to one slice. The slice and
way hashes therefore work on the scrambled key given in Haldena-TRE
interface, section "Slice selection and way hashes", which spreads
ordered and strided TEIDs as it spreads random ones. The fill bench run
measures this at the engine for each pattern.

The fill bench ``tre_fill_tb`` (``tests/fill``, ``make fill-bench``, one run with ``+seeds=3``)
resets the engine for each pattern and installs its keys at the full
command rate until the first install ends with ``FULL``. It reads
``FAIL_COUNT`` once every 64 installs, and after the stop it looks up the
last 256 keys to find the first one that missed. The engine fill is the
number of sessions installed before that key over 8,192. The bench takes
each key's slice from its own copy of the interface's definition, prints
each slice's fill over 1,024 and fails when the per-slice command counters
disagree. A consecutive or strided pattern passes when its fill lies within
5 points of the mean of the three random fills. On the linear hashes every
ordered and strided pattern failed. On the scrambled key the slice counters
matched for every pattern and one pattern missed the band, consecutive
TEIDs from 0x12345678, by 5.53 points. You should read that miss against
the spread of random keys. Over 20 seeds of the same bench, the random
fills ran from 63.39% to 73.41% with a standard deviation of 3.31 points,
so a pattern that behaves like random keys falls outside the band about
one time in five. The runs were made in RTL simulation only.

.. list-table::
   :header-rows: 1

   * - keys
     - first ``FULL``, linear hashes (RTL at commit fcb4e40)
     - first ``FULL``, scrambled key (commit 5828ef7)
   * - random, mean of seeds 1 to 3
     - 69.01%
     - 68.23%
   * - random, seeds 1, 2 and 3
     - 72.24%, 63.50%, 71.28%
     - 67.88%, 73.41%, 63.39%
   * - consecutive from 0x00000000
     - 4.49%, fail
     - 68.86%
   * - consecutive from 0x12345678
     - 5.96%, fail
     - 62.70%, fail
   * - consecutive from 0xFFFF0000
     - 4.49%, fail
     - 65.58%
   * - consecutive from 0x7FFFF000
     - 4.49%, fail
     - 72.42%
   * - stride 16 from 0x0A000000
     - 52.54%, fail
     - 63.90%
   * - stride 256 from 0x0A000000
     - 56.25%, fail
     - 68.84%
   * - stride 4,096 from 0x0A000000
     - 56.25%, fail
     - 68.04%
   * - stride 65,536 from 0x0A000000
     - 6.64%, fail
     - 64.66%

Templates and source addresses are written through a 256-bit staging
register in every slice, filled by broadcast ``STAGE`` commands, and copied
by one commit token, so a header never sees half of an address.

Floorplan
---------

The top is near square, 439.3 x 394.5 um. The slices stand in two rows of
four, north and south of a horizontal spine 40 um tall that runs from the
ingress pins on the west edge to an east strip 28 um wide. Data flows west
to east along the spine. The upper row is placed R0 and the lower row MX,
so every slice has its pins on the edge that faces the spine. Channels
between slices in a row are 5.83 um wide and hold no cells. The east strip
holds the egress buffer beside the egress pins at the spine's height, the
AHB-Lite slave and the CDC at its south end beside the AHB-Lite pins, and a
25 x 25 um keep-out at the northeast corner for the die's process and
thermal monitor: no cells and no routing on M1 to M7. The northeast slice
ends about 5 um west of the keep-out.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - slice rows
     - 3,619 um2 of cells after the scan swap / 0.52
     - 6,967 um2 (6,960 needed)
   * - slice core height
     - two 84 um SRAMs stacked, on the M4 track grid
     - 170.64 um
   * - slice core width
     - rows beside the 8,298 um2 of macros and their halos / height
     - 95.26 um
   * - slice die
     - core and a 1.08 um margin
     - 97.42 x 174.96 um
   * - top width
     - 4 slices, 3 channels of 5.83 um, east strip 28 um, edge clearance
     - 439.34 um
   * - top height
     - 2 slices, spine 40 um, edge clearance
     - 394.47 um

The values are those of runs slice-r6 and top-r3. The plan's first estimate
was 86 x 172 um for a slice and 395 x 388 um for the top; the slice's cell
area came out larger, so the top is wider.

The outline was sized for 52% utilization of the rows, counted on the
netlist after the scan swap (SDFHx1 is 0.365 um2 against 0.292 for
DFFHQNx1). The rows are those left beside the macros and their 1.08 um
halos, so the width was found in two passes: the first floorplan measured
the rows at the width that the core area less the macros would give, and
the second added the rows still missing. The outline has been frozen
since, and the flow keeps the core at 95.256 um. The registered way writes
and the TEID scrambler, added after the freeze, brought the cells to 4,035
um2 after the scan swap, so the slice now starts at 57.9% of the same rows
(run slice-r8), which misses the 52% target. The floorplan check holds the
start to 52% within 2 points and fails on it, and the miss is listed with
the open items. Hold buffers at the SRAM
inputs (50 ps of hold each), the clock tree and repair come later and take
the rows to about 70%. The height fits two session SRAMs stacked, so the
width follows from the area.

.. figure:: images/slice_layout.png
   :width: 100%

   The routed slice of run slice-r16 (signed off) with its nine SRAMs (left) and the
   standard-cell area in 5 um bins (right), drawn from its DEF by
   ``make pictures`` (``scripts/layout_picture.py``), a generated picture.

In the slice, the four session ways stand in two stacks along the west
and east edges (west stack MY, east stack R0), with their pins facing the
centre column of about 52 um. The lookup logic sits in the middle of the
centre column between the way pins, the sequence regfiles beside it, the
template SRAM centred at the far end from the pins, and the header delay,
rewrite and realign next to the link pins. The rows beside the template
SRAM are about 9.6 um long, which the stock tap script leaves without taps,
so the flow's own tap script puts a tap at both ends of every short row.
Wires may cross the SRAMs on M5 and M6, above their M4 obstructions.
Macros are not rotated, because their M4 pins would then run against the
layer direction.

Slice pins are on the spine edge: ``hin_*`` in the west half, ``hout_*`` in
the east half and ``upd_*`` in the middle. Top pins: ingress and the scan
ports on the west edge with ``core_clk``, egress on the east edge at the
spine's height, AHB-Lite with ``fab_clk`` on the south edge under the east
strip.

Routing and power
~~~~~~~~~~~~~~~~~

Slices route on M2 to M6 and the top on M2 to M7. The slice grid has M1
and M2 rails and M5 and M6 straps, with a macro grid over each SRAM's M4
supply pins; its M6 straps are its supply pins. The top grid is an M8 and
M9 mesh with vias through M7 to the slices' M6 pins and to the spine's own
straps. The spine's M5 straps stop 10.8 um short of the east strip, where
every wire from the slices into the strip crosses and each strap pair's
via stacks would take M4 tracks at every row; the rails there are fed by
the strap pairs on either side. The chip's bumps over the block are
modelled as VDD and VSS feed points on M9 every 50 um, each the size of a
16 um pad.

Static IR drop is limited to 3% per rail, shared out as 2.0% for the top
and 1.0% for the slice, because the drops of the two levels add. Macro power
for the analysis is 1.5 mW per 256x128 or 64x256 SRAM and 0.5 mW per
128x64 regfile, 8 mW per slice.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge beside the ingress pins and is carried
to the middle of the spine, where a balanced trunk taps each slice's clock
pin (the middle of its spine edge) and the spine's register groups. The
spine's registers are balanced against the slices' internal insertion
delay, read from slice timing views written from the routed slice, one
corner per session, from a constraint file without ``set_driving_cell``.
With the driving cell, every arc gains about 25 ps and hides hold misses at
the top. The slice keeps 5 ps of hold margin at its ports for the
difference between flat and hierarchical timing. SRAM clock pins hang on the
register tree, each SRAM on a leaf buffer of its own. Each session way's
write gate is fed from the level of the register tree that brings the
way's write registers nearest the mean register latency, so that the short
paths into them need no hold delay on gates that the long paths from the
centre column share. ``fab_clk`` enters on the south edge and clocks only the
east strip's AHB-Lite logic.

Wide pipeline registers are clock-gated by stage valid through
``tre_clock_gate``. The gate enable includes the synchronous reset, and
valid and control bits stay on the free-running clock, so a reset always
reaches every register.

Timing repair
~~~~~~~~~~~~~

Both levels repair setup after the tree with 10 ps of margin and hold with
5 ps, at SS and FF in both modes, with the kit's delay cells as the only
hold buffers. At the slice's global route, wires longer than 80 um get
repeaters: the resizer's own limit in this kit (151 um) let buffers stand
beside their drivers with 120 to 145 um of wire to their loads, which the
detailed route made slow. The routed repair of each level aims at +50 ps
of setup, since the detailed route of the changed nets takes back part of
what it reached. The slice's routed repair then routes every net globally
afresh and repairs once more on those routes before its last detailed
route. Constraints read in a session add to those read before, so the
top's stages take the functional mode's cuts of the scan ports off
before they read shift mode, and read the constraints before each global
route, whose resistance-aware mode weighs nets by their slack.

The slice then has a patch stage on the repaired wires. It reads the
constraints after the extracted wires, since the port budgets follow the
clock arrivals, sizes the drivers of slew misses, repairs slew with the
test controls free, buffers each load still over the limit midway along
its wire, then repairs setup with 15 ps of margin and hold with 5 ps in
both modes. Only the changed nets, and the nets that the last detailed
route left in violation, are routed globally again; then every net with
a guide loses its wires and is routed again in detail on its guide, so
that the router may move every wire while the guides keep the new wires
near the old ones. Two narrower routes were run before and did not
converge, since the router holds every kept wire fixed: the changed nets
alone (run slice-r12: 13 violations), and then also the nets whose guides
met a violation's box (run slice-r13: 15 violations became 663).

A mend stage follows the patch. Each endpoint still short of hold at FF or
SS, in either mode, gets the kit's smallest delay cell beside its pin,
one more at a time until it meets the 5 ps margin, so long as its setup
slack keeps 10 ps. The loads of a net over the slew limit, with those of
its loads within 10% of the limit, get one buffer at their centre, which
drives them. Only the new cells move, into the gaps that the fill cells
leave; the nets on their pins lose their wires and are routed globally
and in detail alone, while every other wire is held. A router violation
against a held wire makes the nets that it names lose their wires, and
those are routed again on their kept guides, for at most two rounds.

The top's routed repair repairs slew, setup and hold on the extracted
wires as the slice's does. The nets whose pins it changed or moved are
routed globally again; then every net with a guide loses its wires and is
routed again in detail on its guide, for at most 19 passes, as in the
slice's patch stage: the route stage's global routes keep the new wires
of the other nets near the old ones. Started again on the routed top with
the other nets' wires kept, the router stopped on pins without an access
point (DRT-1231) of nets whose wires it kept, whatever it was asked to
route (run top-r11); with every wire off it starts as the route stage
does. In run top-r5, whose route also took every net afresh, setup went
from +11.6 ps on the repair's estimates to -121.4 ps. A net with pins but neither wires nor a guide after
the global route is routed globally on its own, and a net with pins left
without a wire stops the stage.

A mend stage follows the top's routed repair, on the wires extracted from
it in a session of their own. Each output port that a gate drives gets a
buffer of its own, midway between the gate and the port; the gates that
close the egress port in a core reset drive the egress outputs, and a
gate drives ``ahb_hresp``. A kit delay cell on a path under the 10 ps
setup margin at SS takes the fastest size, from a BUFx4f up, that keeps
every path through it at the 5 ps hold margin at FF and SS in both
modes. Hold is then repaired to the 5 ps margin in both modes, and each
endpoint still under it gets the kit's smallest delay cell beside its
pin, one more at a time. Only the new and resized cells move. The
changed nets are routed globally again, and then every net is routed
again in detail on its guide, as in the routed repair: the new cells
stand where fill stood, under other nets' wires, and a route of the
changed nets alone among the kept wires went from 757 violations after
its first pass to 624 after its second, at 15 minutes a pass.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF and SS, with 5% OCV on
cells and nets, 10% on the SRAMs (which have only a typical view), 3% of the
period as setup uncertainty (30 ps core, 75 ps fabric) and 8 ps as hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ingress and egress
     - ``core_clk``
     - 450 ps
     - 500 ps
   * - AHB-Lite
     - ``fab_clk``
     - 1.0 ns
     - 1.0 ns
   * - slice links, at the slice
     - ``core_clk``
     - 550 ps
     - 550 ps

Every slice port is registered inside the slice and in the spine. The slice
constraints give the outside 550 ps of each 1.0 ns link path, which covers
the spine register's clock-to-output, the spine wire and the channel; the
slice keeps 450 ps less the uncertainty for its input buffer and wire. Port
drivers are BUFx4 and loads 5 fF at both levels.

Crossings are the command FIFO's Gray pointers and words, the register read
request and reply, the status bits and the reset synchronizers. Each is
bounded by ``set_max_delay`` of 1.0 ns without clock latency, with its hold
check removed. In functional mode the scan inputs are cut and reach the
slices' scan inputs, which no slice register takes while ``scan_en`` is
low. In scan shift the reset pins pass the bypassed synchronizers and are
held steady by the tester, and ``scan_en`` keeps them from every capture
and clock gate enable.

Test
----

Scan flops are SDFHx1 (QN only), swapped in and stitched by the flow's own
script after global placement, one clock domain to a chain, at most about
3,000 flops to a chain. A slice holds about 6,650 flops, so it has three
chains. The top's core domain has about 15,700 flops (the egress buffer
alone 7,514), so it has six core chains, plus one fabric chain: 31 chains
in all with eight slices. Clock
gates take ``scan_en`` on their test enable. Synchronizer first stages never
end a chain.

Kit update
----------

After the design signs off, the kit release bars every xp33 cell and every
SLVT scan flop, and raises wire capacitance by 10% on M1 to M3 and 6% on M4
to M7. A script writes the updated kit from the installed one. Eighteen
functions exist only as xp33 cells, so the ECO replaces each with its AO or
OA twin and an inverter, or two levels of gates, legalizes in place, and
equivalence proves the change. The ECO works on the frozen slice and top
databases with the same limits, and keeps the outline, macro placement and
pins.

Verification
------------

The reference model (``model/tre_model_pkg.sv``) implements the interface
document. The self-checking top-level testbench compares every egress beat
with the model, and checks the port rules in every cycle. Its runs and the
review findings they cover are listed in the design review document
(Haldena-TRE design review). The slice is tested where it stands, through
the top's bench. The bench's ``formats`` run also runs in RTL simulation from
power-up states (``make powerup``): every register, memory and bench
variable at ones, then at random from three seeds, with the design's
assertions on from the fourth core edge of the power-up reset, so that no
power-up state holds a slice out of the power-up reset.
