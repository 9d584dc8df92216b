Haldena-TRE interface
=====================

Haldena-TRE takes the 64-byte header window of each GTP-U packet from the
parser, looks up the incoming TEID, rewrites the outer IP, UDP and GTP-U
headers for the next hop and passes the new window to the buffer manager.
This document gives everything that can be seen at the ports of ``tre_top``
and at the ports of the hardened slice ``tre_slice``. You can build a
reference model and a testbench from it alone.

Byte order
----------

A window is 64 bytes, sent as two 256-bit beats. Byte ``i`` of a beat is
``data[255-8*i -: 8]``, so the first byte on the wire is in the most
significant bits. The first beat holds window bytes 0 to 31 and the second
beat bytes 32 to 63. Multi-byte fields are big-endian, as on the wire.

Top-level ports
---------------

Every port of the ingress, egress and slice interfaces is synchronous to
``core_clk``. The AHB-Lite port is synchronous to ``fab_clk``. The two
clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``fab_clk``
     - in
     - fabric clock for the AHB-Lite port, 400 MHz
   * - ``fab_rst_n``
     - in
     - fabric reset, active low, asserted asynchronously; it is the
       ``HRESETn`` of the AHB-Lite port, so a transfer in progress when it
       falls is abandoned by both ends
   * - ``ing_valid``
     - in
     - ingress beat valid
   * - ``ing_ready``
     - out
     - ingress beat accepted when high together with ``ing_valid``
   * - ``ing_data[255:0]``
     - in
     - ingress beat
   * - ``ing_meta[31:0]``
     - in
     - parser metadata, read on the first beat of a header only
   * - ``ing_last``
     - in
     - low on the first beat and high on the second beat of a header
   * - ``egr_valid``
     - out
     - egress beat valid
   * - ``egr_ready``
     - in
     - egress beat taken when high together with ``egr_valid``
   * - ``egr_data[255:0]``
     - out
     - egress beat
   * - ``egr_meta[31:0]``
     - out
     - parser metadata on the first beat, header status on the second
   * - ``egr_last``
     - out
     - high on the second beat of a header
   * - ``ahb_hsel``
     - in
     - AHB-Lite slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size. Every access is taken as a 32-bit word access, and
       ``ahb_haddr[1:0]`` is ignored.
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - bus ready; the address phase is sampled when it is high
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, zero outside the last cycle of a read data phase
   * - ``ahb_hreadyout``
     - out
     - slave ready
   * - ``ahb_hresp``
     - out
     - ERROR when high
   * - ``scan_en``
     - in
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - test mode, low in functional mode
   * - ``scan_in[30:0]``
     - in
     - scan chain inputs, three per slice, then six core chains and one fabric chain
   * - ``scan_out[30:0]``
     - out
     - scan chain outputs in the same order

The scan ports are connected by the flow's scan insertion. In the RTL the
scan outputs are tied low and ``scan_en`` drives the test enable of every
clock gate. ``scan_mode`` bypasses the reset synchronizers.

Ingress
-------

A header is exactly two beats. A beat is taken at a rising edge of
``core_clk`` where ``ing_valid`` and ``ing_ready`` are both high. The source
may hold ``ing_valid`` low between any two beats, and may withdraw or change
a beat until it is taken. The engine accepts one beat in every cycle, so the
full rate is one header every two cycles.

Beats are paired by count from reset: the first beat taken after reset is a
first beat, the next a second beat, and so on. ``ing_last`` must be low on a
first beat and high on a second beat. A header that breaks this rule is
passed on with the format error flag set.

``ing_ready`` is low while the core domain is in reset, from the moment
``core_rst_n`` falls, during the table clear that follows the core reset
(256 cycles), and whenever the egress buffer has no room for another header.
A beat is never accepted while ``ing_ready`` is low.

Header formats
~~~~~~~~~~~~~~

The engine relays one outer header form, with the sequence number and one
PDU session container extension. It is 44 bytes over IPv4 and 64 bytes over
IPv6.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - field
     - IPv4 offset
     - IPv6 offset
     - value checked
   * - IP version and header length
     - 0
     - 0 (upper nibble)
     - 0x45, or version 6
   * - fragment flags and offset
     - 6-7
     - 
     - MF clear and offset zero (``bytes[6:7] & 0x3FFF == 0``)
   * - protocol or next header
     - 9
     - 6
     - 17 (UDP)
   * - total length or payload length
     - 2-3
     - 4-5
     - at least 44 (IPv4) or 24 (IPv6)
   * - UDP destination port
     - 22-23
     - 42-43
     - 2152
   * - GTP-U flags
     - 28
     - 48
     - 0x36 (version 1, PT, E and S set, PN clear)
   * - GTP-U message type
     - 29
     - 49
     - 0xFF (G-PDU)
   * - GTP-U TEID
     - 32-35
     - 52-55
     - the lookup key
   * - next extension header type
     - 39
     - 59
     - 0x85 (PDU session container)
   * - container length
     - 40
     - 60
     - 0x01
   * - container next extension type
     - 43
     - 63
     - 0x00

A header that passes every check in the table is well formed. The TEID is
read at the IPv6 offset when the upper nibble of byte 0 is 6, and at the IPv4
offset otherwise. Every header is sent to the slice that its TEID selects,
well formed or not.

The inner length ``L`` is the IPv4 total length minus 44, or the IPv6
payload length minus 24. The container bytes are counted from its length
byte, which is byte 0. New length fields are computed modulo 2^16, so an
IPv6 packet of more than 65,491 inner bytes cannot be relayed to an IPv4
peer.

Egress
------

Headers leave in the order in which they were accepted at ingress. A beat
leaves at a rising edge where ``egr_valid`` and ``egr_ready`` are both high.
``egr_valid`` may stay high across headers. While ``egr_valid`` is low,
``egr_data``, ``egr_meta`` and ``egr_last`` are zero. A beat that is offered
stays on the port, unchanged, until it is taken.

The egress buffer holds 13 headers. With the buffer empty and ``egr_ready``
high, a header passes through the buffer in one cycle. While ``egr_ready`` is
low, the engine takes headers until 13 are inside it, and then holds
``ing_ready`` low.

Egress metadata
~~~~~~~~~~~~~~~

On the first beat, ``egr_meta`` is the header's ``ing_meta`` unchanged. On
the second beat it is the header status:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 6:0
     - valid byte count: window bytes from byte 0 that belong to the packet
   * - 7
     - zero
   * - 14:8
     - replaced byte count: the number of original packet bytes that the
       valid bytes stand for; the buffer manager appends the original packet
       from this offset
   * - 15
     - miss: the header went out unchanged, for the slow path
   * - 23:16
     - relocation epoch of the session, zero on a miss
   * - 24
     - format error: the header was not well formed (miss is also set)
   * - 31:25
     - zero

Bytes of the window past the valid byte count are zero.

Outcome of a header
~~~~~~~~~~~~~~~~~~~

A header that is not well formed, or whose TEID is not installed in its
slice, leaves unchanged, with miss set, valid and replaced counts of 64 and
epoch zero.

A hit builds a new outer header from the session entry, the session's
template, the slice's source addresses and the session's sequence record. Let
``H_in`` be 44 or 64, the incoming outer header size, and ``H_out`` be 44 or
64, the size for the template's IP version. The inner bytes present in the
window are ``A = min(64 - H_in, L)``. Of those, ``C = min(A, 64 - H_out)``
follow the new header. The valid byte count is ``H_out + C`` and the
replaced byte count is ``H_in + C``.

The new IPv4 outer header (template IP version bit clear):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bytes
     - value
   * - 0
     - 0x45
   * - 1
     - template traffic class
   * - 2-3
     - 44 + L
   * - 4-5
     - 0x0000
   * - 6-7
     - 0x4000 (DF)
   * - 8
     - template hop limit
   * - 9
     - 17
   * - 10-11
     - header checksum (RFC 791) over bytes 0 to 19
   * - 12-15
     - slice IPv4 source address
   * - 16-19
     - template destination, its lowest 32 bits (template bits 159:128)

The new IPv6 outer header (template IP version bit set):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bytes
     - value
   * - 0-3
     - version 6, template traffic class, template flow label
   * - 4-5
     - 24 + L
   * - 6
     - 17
   * - 7
     - template hop limit
   * - 8-23
     - slice IPv6 source address
   * - 24-39
     - template destination address

UDP and GTP-U follow at offset ``U`` (20 for IPv4, 40 for IPv6):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bytes from U
     - value
   * - 0-1
     - template UDP source port
   * - 2-3
     - template UDP destination port
   * - 4-5
     - 24 + L
   * - 6-7
     - 0x0000: the UDP checksum is always zero
   * - 8
     - 0x36
   * - 9
     - 0xFF
   * - 10-11
     - 8 + L
   * - 12-15
     - the session's outgoing TEID
   * - 16-17
     - the session's sequence number, before the increment
   * - 18
     - 0x00
   * - 19
     - 0x85
   * - 20
     - 0x01
   * - 21
     - the incoming container byte 1 (window byte 41 over IPv4, 61 over
       IPv6), unchanged
   * - 22
     - bits 7:6 of the incoming container byte 2 (window byte 42 or 62),
       then the session's QFI
   * - 23
     - 0x00

The new header is followed by the first ``C`` inner bytes of the incoming
window, which start at byte ``H_in``.

Every IPv6 next hop must accept GTP-U over UDP with a zero checksum (RFC 6935
and RFC 6936). A correct checksum cannot be made from the window, because it
covers the whole payload.

Sequence numbers
~~~~~~~~~~~~~~~~

Each session has a 16-bit sequence number and an 8-bit relocation epoch. An
install sets both to zero. Each hit sends the current sequence number and
then increments it, modulo 2^16. A relocation increments the epoch, modulo
2^8, and leaves the sequence number running. When an install moves another
session to a different way, that session keeps its sequence number and
epoch.

AHB-Lite port
-------------

The slave follows AHB-Lite. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high at a rising edge of
``fab_clk``. Writes to fabric-side registers and to the command window
complete with zero wait states, except a push into a full command FIFO,
which waits. Reads of fabric-side registers complete with zero wait states.
Reads of core-side registers insert wait states while the value is fetched
from the core domain. An ERROR response takes two cycles, with
``ahb_hreadyout`` low and ``ahb_hresp`` high in the first and both high in
the second.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Unmapped addresses read as zero and ignore
writes, with an OKAY response. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - name
     - access
     - side
     - content
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x54524530
   * - 0x004
     - ``CONFIG``
     - RO
     - fabric
     - bits 7:0 slice count (8), bits 15:8 ways (4)
   * - 0x008
     - ``STATUS``
     - RO
     - fabric
     - bit 0 core running (core reset released, as seen in the fabric
       domain), bit 1 table clear done in every slice, bit 2 command FIFO
       full. A read whose address phase is sampled at the fifth ``fab_clk``
       edge after ``core_rst_n`` rises, or later, shows bit 0 set. A read
       whose address phase is sampled one ``fab_clk`` cycle or more after a
       push shows that push in bit 2.
   * - 0x010
     - ``CMD0``
     - WO
     - command
     - command word 0
   * - 0x014
     - ``CMD1``
     - WO
     - command
     - command word 1
   * - 0x018
     - ``CMD2``
     - WO
     - command
     - command word 2; the write pushes the command
   * - 0x030
     - ``FAIL_COUNT``
     - RO
     - core
     - failed commands since the core reset
   * - 0x034
     - ``FAIL_CMD``
     - RO
     - core
     - last failed command: bits 31:16 its word 0 bits 31:16, bits 6:4 the
       slice, bits 2:0 the result code, other bits zero
   * - 0x038
     - ``FAIL_KEY``
     - RO
     - core
     - last failed command: its word 1
   * - 0x100 + 16 s
     - ``HDR_COUNT[s]``
     - RO
     - core
     - headers sent to slice ``s``
   * - 0x104 + 16 s
     - ``MISS_COUNT[s]``
     - RO
     - core
     - misses of slice ``s``, format errors included
   * - 0x108 + 16 s
     - ``UPD_OK_COUNT[s]``
     - RO
     - core
     - commands of slice ``s`` that ended with result 0 or 1
   * - 0x10C + 16 s
     - ``UPD_FAIL_COUNT[s]``
     - RO
     - core
     - commands of slice ``s`` that ended with any other result

Counters are 32 bits wide, wrap, and are cleared by the core reset. Reads of
the command window return zero.

Commands
~~~~~~~~

A command is three 32-bit words written to ``CMD0``, ``CMD1`` and ``CMD2``.
The write to ``CMD2`` pushes the command, at the ``fab_clk`` edge that ends
its data phase. The words can be written in any order, but each of ``CMD0``
and ``CMD1`` must have been written, with an OKAY response, since the last
push. Otherwise the write to ``CMD2`` gets an ERROR response and nothing is
pushed. A push, an ERROR response to any command word, and either reset
clear the record of written words.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - word 0, 31:28
     - opcode
   * - word 0, 27:22
     - QFI
   * - word 0, 21:16
     - template index
   * - word 0, 15:0
     - zero
   * - word 1
     - key TEID, or staging data bits 63:32
   * - word 2
     - outgoing TEID, or staging data bits 31:0

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - opcode
     - name
     - function
   * - 1
     - ``INSTALL``
     - add session ``key`` with its outgoing TEID, template index and QFI;
       sequence number and epoch start at zero
   * - 2
     - ``DELETE``
     - remove session ``key``
   * - 3
     - ``RELOCATE``
     - replace the outgoing TEID, template index and QFI of session ``key``
       and increment its epoch, in one step
   * - 4
     - ``STAGE``
     - write 64 bits into every slice's 256-bit staging register, at slot
       word 0 bits 17:16; slot 0 is staging bits 255:192
   * - 5
     - ``COMMIT_TEMPLATE``
     - copy the staging register into template ``index`` of every slice, in
       one step
   * - 6
     - ``COMMIT_SOURCE``
     - copy staging bits 255:128 into every slice's IPv6 source address and
       staging bits 127:96 into its IPv4 source address, in one step

Opcodes 1 to 3, and every other opcode, go to the slice that the key TEID
selects. Opcodes 4 to 6 go to every slice. Each slice ends each command with
a result:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``OK_MOVED``
     - install done after moving one session to another way
   * - 2
     - ``EXISTS``
     - install of a key that is already present; nothing changed
   * - 3
     - ``NOT_FOUND``
     - delete or relocate of a missing key; nothing changed
   * - 4
     - ``FULL``
     - install found no free place; nothing changed
   * - 5
     - ``BAD_OPCODE``
     - opcode 0 or 7 to 15; nothing changed

Each slice finishes a command within 64 core cycles of taking it, and
commands of one slice take effect in push order. Commands are taken from the
command FIFO in push order and queued per slice. A slice holds two commands,
and the engine queues two more for it. A command for a slice whose queue in
the engine is full waits, and holds back every command pushed after it. A
broadcast command (``STAGE``, ``COMMIT_TEMPLATE`` and ``COMMIT_SOURCE``)
waits until no slice has a command queued or in hand, and holds back the
commands behind it in the same way. It reaches every slice or none,
whatever the cycle at which a core reset comes.

Templates
~~~~~~~~~

A template is 256 bits. There are 64 in each slice, and every slice is
given the same ones.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 255:128
     - destination address; IPv4 uses bits 159:128
   * - 127:112
     - UDP source port
   * - 111:96
     - UDP destination port
   * - 95:88
     - traffic class (IPv4 type of service)
   * - 87:80
     - hop limit (IPv4 time to live)
   * - 79:60
     - IPv6 flow label
   * - 59
     - IP version: set for IPv6, clear for IPv4
   * - 58:0
     - zero

Templates, source addresses and the staging registers are not cleared by
a reset. After a core reset alone every slice holds the same ones: each
broadcast command has reached every slice or none. After a reset of both
domains together, as at power-up, a broadcast command pushed just before
it may have reached some slices and not others, so software writes them
again.

Slice selection and way hashes
------------------------------

Slice and way are chosen from a scrambled key ``m = mix(t)``, so that
TEIDs handed out in order, or at a power-of-two stride, spread over the
slices and ways as random ones do. ``mix`` is a bijection of 32-bit words
made of three rounds of 4-bit substitution, keyed by the constants
``K0 = 0x243F6A88``, ``K1 = 0x85A308D3`` and ``K2 = 0x13198A2E``::

    S(x)  : every nibble x[4i+3:4i] replaced by SBOX[x[4i+3:4i]], with
            SBOX = C 5 6 B 9 0 A D 3 E F 8 4 7 1 2 (hexadecimal, for 0 to F)
    R(x)  = x ^ rotl(x, 7) ^ rotl(x, 17)
    mix(t) = S(R(S(R(S(t ^ K0)) ^ K1)) ^ K2)

``R`` is invertible, since it XORs an odd number of rotations of ``x``,
and ``S`` is the 4-bit substitution of the PRESENT block cipher, so ``mix``
loses no key. The slice of a TEID is ``((m[31:16] ^ m[15:0]) * N) >> 16``
with ``N`` slices, which is ``m[31:29] ^ m[15:13]`` for eight slices.

Within a slice, way ``w`` (0 to 3) holds a session at index ``h_w(m)``,
the XOR of the rows ``Q[w][b]`` for every bit ``b`` that is set in ``m``.
Row ``Q[w][b]`` is bits 31:24 of the 32-bit product
``0x9E3779B1 * (32 w + b + 1)``. A slice holds 1,024 sessions, 256 in each
way. The key stored and compared is ``t`` itself.

An install of key ``t`` that finds ``t`` at any of its four places fails with
``EXISTS``. Otherwise it takes the free place of lowest way. With all four
places taken, it looks for an occupant, in order of way, that has a free
place in one of its other three ways, in order of way. The first such
occupant is moved there with its sequence record, and ``t`` takes its place.
With none, the install fails with ``FULL``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two commands on one TEID
     - they take effect in push order
   * - a command and headers of its session
     - every header sees the session either wholly before or wholly after
       the command, with the old outgoing TEID, template, QFI and epoch or
       all the new ones. Which headers fall before is free only for the
       headers of the command's window, whose second beat is taken at
       ingress from 16 core cycles before the push until 64 core cycles
       after it. When commands queue for one slice, or when the command was
       pushed behind a command that waited for room in its slice's queue,
       the 64 cycles count from the end of the previous command's window. A
       command pushed during the table clear takes effect after it, and its
       window runs from the rise of ``ing_ready`` until 64 core cycles
       later.
   * - headers of one session back to back
     - consecutive sequence numbers, in egress order, whatever commands run
   * - a relocation or a move and headers of the session
     - the sequence number runs on without a gap or a repeat
   * - delete, then install of another key in the same place
     - the new session starts at sequence number zero and epoch zero
   * - two ``STAGE`` commands to one slot
     - the later one stands
   * - ``COMMIT_TEMPLATE`` and headers of sessions that use it
     - each header sees the whole old template or the whole new one
   * - ``COMMIT_SOURCE`` and headers
     - each header sees both old source addresses or both new ones
   * - several commands and a header
     - each header sees the session, its template and the source addresses
       as they stand after the same command
   * - a counter read and a count
     - the read returns the value at some cycle during the access
   * - AHB writes to one command word
     - the last write stands
   * - an install into a full candidate set
     - as described above; the moved session never misses

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. Each is also synchronized into the
other domain. Each reset pin must be held low for at least 20 ns, so that
both domains see it. Both clocks must run at their rated frequencies while
either reset pin is low. ``fab_clk`` may stop between AHB-Lite transfers
while both reset pins are high. At power-up both reset pins are low
together.

A core reset alone: the core domain stops, and every header inside the
engine is lost. ``ing_ready`` and ``egr_valid`` go low as ``core_rst_n``
falls, so no beat is taken at either port from then on. Counters, the
failure log, the per-slice command queues and the command FIFO are cleared.
After the release, every slice clears its session table, which takes 256
cycles; then ``ing_ready`` rises. A ``STATUS`` read whose address phase is
sampled at the fourth ``fab_clk`` edge after ``core_rst_n`` falls, or later,
shows bit 0 clear. From then until the fabric domain sees the release,
accesses to core-side registers and to the command window get ERROR, and a
core-side read that was waiting ends with ERROR. A push that is waiting when
the core enters reset ends with OKAY or ERROR, and its command is lost.
Fabric registers answer as usual.

A fabric reset alone: the AHB port and the command FIFO are reset, and
commands in the FIFO or half written are lost. Commands already taken into
the core domain finish. Headers flow on unchanged.

The first beat can be accepted in the cycle after ``ing_ready`` rises. The
first AHB transfer is accepted at the third rising edge of ``fab_clk``
after ``fab_rst_n`` rises; the port ignores earlier ones. A transfer to the
core side is accepted once ``STATUS`` bit 0 reads as set.

Slice ports
-----------

``tre_slice`` is a hardened partition with eight copies. Every input is
registered at the slice edge and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset from the top, active low
   * - ``hin_valid``
     - in
     - header beat valid
   * - ``hin_last``
     - in
     - second beat
   * - ``hin_phase``
     - in
     - slot phase, toggling every cycle; first beats arrive with phase 0
   * - ``hin_data[255:0]``
     - in
     - header beat
   * - ``hin_meta[31:0]``
     - in
     - parser metadata on the first beat; on the second, bit 0 well
       formed, bit 1 outer IPv6
   * - ``hin_teid[31:0]``
     - in
     - TEID, with the first beat
   * - ``hout_valid``
     - out
     - header beat valid
   * - ``hout_last``
     - out
     - second beat
   * - ``hout_data[255:0]``
     - out
     - header beat, zero when ``hout_valid`` is low
   * - ``hout_meta[31:0]``
     - out
     - as ``egr_meta``, zero when ``hout_valid`` is low
   * - ``upd_valid``
     - in
     - command valid, one cycle per command
   * - ``upd_cmd[95:0]``
     - in
     - command words 0, 1 and 2, from bit 95 down
   * - ``upd_ready``
     - out
     - the slice has cleared its table and takes commands
   * - ``upd_done``
     - out
     - one cycle per finished command
   * - ``upd_status[2:0]``
     - out
     - result code, with ``upd_done``
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[2:0]``
     - in
     - scan chain inputs
   * - ``scan_out[2:0]``
     - out
     - scan chain outputs

A slice holds up to two commands, so the top sends a third only after an
``upd_done``. The first beat of a header is at ``hout`` exactly 11 cycles after it was at
``hin``, and the second beat one cycle later.

Figures of the workload
-----------------------

``headers_per_kcycle``
   egress headers per 1,000 core cycles, over a window in which headers are
   offered at one every two cycles on every slice, ``egr_ready`` is high and
   commands run.

``latency_cycles``
   core cycles from the edge that takes a header's first beat at ingress to
   the first edge at which its first beat is offered at egress, for a header
   alone in the engine, with its second beat taken in the next cycle and
   ``egr_ready`` high. Commands do not delay headers.

``update_cycles_per_slice``
   the window's core cycles, times the number of slices, over the number of
   commands finished in it, while commands are written as fast as the AHB
   port takes them, spread evenly over the slices, and headers run at full
   rate.
