Haldena-TRE design review
=========================

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it. Each finding below was shown on a
concrete case. The plan was fixed as the table says, and each finding names
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument. A second review of the plan added findings S1 to S5,
and the project's own work added P1 and P2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A relocation token one cycle behind a header of the same session
       reads the record before the header's write-back lands. The next
       header reads the old epoch with the new tunnel, and whole-record
       writes of the two undo each other.
     - serious
     - Every record read is forwarded, whole word, from the regfile write
       at the same edge. Headers write only sequence bits, relocations only epoch bits,
       through the mask. A token's record access keeps a header's offsets
       from its entry access.
     - bench ``relocate``
   * - R2
     - An install moves session X to another way while X's headers flow.
       The move copies the record before an increment lands, and X's
       sequence repeats or jumps.
     - serious
     - The move takes X's record from the forwarded value in the same
       commit token.
     - bench ``displace``
   * - R3
     - Dispatch depth differs by column, so some slices would see first
       beats in phase 1, when the update unit owns the SRAMs.
     - serious
     - The phase bit ``hin_phase`` travels with the beats.
     - bench ``columns``, ``workload``
   * - R4
     - The credit loop at the latency limit is 26 cycles; ten credits give
       0.38 to 0.48 headers per cycle.
     - serious
     - Egress buffer of 13 headers.
     - bench ``workload`` (figure ``headers_per_kcycle``), ``backpressure``
   * - R5
     - An IPv4 session relayed to an IPv6 peer grows the outer header from
       44 to 64 bytes, and 20 inner bytes fall out of the window.
     - serious
     - The window stays two beats; the second-beat metadata carries the
       valid byte count and the replaced byte count, and the buffer manager
       splices from there.
     - bench ``formats``
   * - R6
     - A reset of one domain alone resets one pointer of the command FIFO,
       which then replays old commands or pops stale words. A reset between
       command words shifts the framing.
     - serious
     - Each reset synchronized into the other domain; the FIFO held in
       reset while either is asserted; ERROR keyed to the synchronized core
       reset; command words at fixed addresses, pushed by the last.
     - bench ``core_reset``, ``fab_reset``
   * - R7
     - Registers behind a valid-gated clock never see the synchronous reset,
       so a stale valid can hold ``egr_valid`` high through reset.
     - serious
     - The gate enable includes the reset; valid and control bits stay on
       the free-running clock.
     - bench ``core_reset``; the four-state reset check
   * - R8
     - Eighteen functions exist only as xp33 cells, so a resize-only ECO
       cannot remove them.
     - serious
     - The ECO script restructures them and legalizes in place;
       equivalence proves the change.
     - ECO sign-off runs (not yet built)
   * - R9
     - The top's core domain holds over 9,000 flops, three times the chain
       limit in one chain.
     - serious
     - Four core chains and one fabric chain at the top. The first
       synthesis gave about 15,700 core flops at the top and 6,650 in a
       slice, so the top has six core chains of about 2,600 flops and one
       fabric chain, and each slice three chains of about 2,200: 31 in all.
     - scan shift simulation; floorplan and scan check
   * - R10
     - One in-order command FIFO with one command per slice sustains about
       44 M commands/s against 125 M/s needed.
     - serious
     - A queue per slice and a credit of two per slice.
     - bench ``workload`` (figure ``update_cycles_per_slice``)
   * - R11
     - Spine registers balanced to a slice model that includes the clock
       port's driving cell read hold 23 to 27 ps too good.
     - serious
     - Slice views written from the routed database, one corner per
       session, without ``set_driving_cell``; 5 ps hold margin in the slice.
     - flat timing across the hierarchy (not yet built)
   * - R12
     - The template SRAM leaves two rows of 9.6 um that the stock tap script
       skips.
     - minor
     - The flow's own tap script taps both ends of every short row.
     - sign-off early check (tap rule); floorplan check
   * - R13
     - Hold buffers at 1,392 SRAM inputs and the scan swap take up to 8
       points of utilization.
     - minor
     - The slice is sized from the netlist after the scan swap.
     - utilization recorded in the run table
   * - S1
     - A core reset between command words leaves an old command's words in
       the window. The last word is then accepted and pushes the old TEIDs
       with the new operation.
     - serious
     - The first two words each carry an accepted flag, cleared by a push,
       an ERROR or either reset; a push with a flag clear gets ERROR and
       pushes nothing.
     - bench ``command_framing``
   * - S2
     - A new session installed where a deleted one lived continues the old
       sequence count, and after power-up the count is arbitrary.
     - serious
     - Every install writes the new entry's whole record to zero, in the
       same commit token as any move.
     - bench ``table``, ``displace``
   * - S3
     - Templates and source addresses had no write path; written piece by
       piece under traffic, a header could see half of an address.
     - serious
     - Broadcast ``STAGE`` commands fill a staging register in every slice,
       and one commit token writes the whole template or source address.
     - bench ``templates``
   * - S4
     - 32 bits of egress metadata cannot carry the parser's 32 bits and the
       splice counts and the miss flag.
     - serious
     - Metadata per beat: the parser's word on the first beat, the status
       word on the second.
     - bench ``templates``, ``formats``
   * - S5
     - The UDP checksum of a rewritten header was undefined, and a correct
       one cannot be computed from the window.
     - serious
     - The UDP checksum is always zero; IPv6 peers must accept zero-checksum
       GTP-U.
     - bench ``formats``, ``templates``
   * - P1
     - The H3 way hashes are linear, so consecutive TEIDs fill a slice to
       only 36% to 45% before the first ``FULL``, against 75% for random
       TEIDs.
     - minor
     - None in hardware: the hashes are part of the interface. The TEID
       allocator is asked to scramble the TEIDs it hands out.
     - install simulation recorded in the specification
   * - P2
     - A slice core sized as macros plus cells over 0.52 leaves only the
       rows beside the macros' halos for the cells, which then start at
       60.6% of the rows and reach 82% after the tree and hold repair. Its
       detailed route stalled near 600 violations (runs slice-r3, slice-r4).
     - serious
     - The 52% is counted over the rows that remain beside the macros and
       their halos, which widens the slice by 5.8 um and the top with it.
     - floorplan check (starting utilization of the rows); run slice-r5
