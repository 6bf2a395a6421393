Halong-TCU interface
====================

Halong-TCU answers translation requests from the TBUs of one I/O cluster.
Each request names a stream, an optional substream and a virtual address.
The block walks the stream table, the context descriptors and the two-stage
page tables in memory over its AXI4 manager, and returns the physical
address, attributes and permissions, or a fault. Software programs it over
AHB-Lite and sends it invalidations and syncs through a command queue in
memory. This note gives everything that is visible at the ports, so that
the block can be verified from it.

All multi-byte values in memory are little-endian. Bit positions count from
bit 0 of the lowest byte. Fields marked "ignored" are not read by the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - core_clk
     - in
     - 
     - Core clock, 900 MHz (1.111 ns) in releases 1.0 and 1.1, and
       1 GHz (1.0 ns) in the 1 GHz grade and its compact derivative. The
       ports and registers behave the same at either clock.
   * - core_rst_n
     - in
     - core_clk
     - Core reset, active low, released synchronously to core_clk. It is also
       the AXI4 ARESETn and the reset of the TBU channels.
   * - fab_clk
     - in
     - 
     - Fabric clock, 500 MHz, asynchronous to core_clk.
   * - fab_rst_n
     - in
     - fab_clk
     - HRESETn, active low, released synchronously to fab_clk.
   * - tbu_req_valid, tbu_req_ready
     - in, out
     - core_clk
     - Request handshake. A request transfers on a core_clk edge with both high.
       Once tbu_req_valid is high it stays high, with tbu_req_payload
       unchanged, until the request transfers or core_rst_n is asserted.
   * - tbu_req_payload[103:0]
     - in
     - core_clk
     - Request, see `Request`_.
   * - tbu_rsp_valid, tbu_rsp_ready
     - out, in
     - core_clk
     - Response handshake, see `Response channel`_.
   * - tbu_rsp_payload[79:0]
     - out
     - core_clk
     - Response, see `Response`_.
   * - axi_ar*, axi_r*
     - 
     - core_clk
     - AXI4 manager, read address and read data channels only, 128-bit data.
       See `AXI4 manager`_.
   * - ahb_*
     - 
     - fab_clk
     - AHB-Lite subordinate for the registers, 12-bit address, 32-bit data.
   * - irq
     - out
     - fab_clk
     - Interrupt, active high, level. See `Registers`_.
   * - tap_tck, tap_tms, tap_tdi, tap_tdo, tap_trst_n
     - 
     - tap_tck
     - IEEE 1149.1 TAP. tap_trst_n is asynchronous. tap_tdo changes on the
       falling edge of tap_tck.
   * - scan_clk_0 to scan_clk_3
     - in
     - 
     - Scan shift clocks of the four stagger groups, 200 MHz.
   * - scan_en
     - in
     - 
     - Scan shift enable. Must be 0 in functional operation.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - scan_clk_g
     - Scan chain inputs and outputs, four chains for each group g, chain
       4g to 4g+3 on scan_clk_g.

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - sid
     - Stream ID.
   * - 35:16
     - ssid
     - Substream ID.
   * - 36
     - ssid_valid
     - 1 when ssid is given. When 0, substream 0 is used.
   * - 84:37
     - va
     - Virtual address, 48 bits.
   * - 94:85
     - tag
     - Transaction tag, returned unchanged in the response.
   * - 95
     - write
     - 1 for a write access, 0 for a read.
   * - 96
     - exec
     - 1 for an instruction fetch.
   * - 97
     - priv
     - 1 for a privileged access.
   * - 103:98
     - 
     - Reserved, ignored.

The TBU can send several requests with the same tag, stream or address. Each
is translated on its own and gets its own response.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - tag
     - Tag of the request.
   * - 45:10
     - pa
     - PA[47:12] of the page that holds the VA.
   * - 53:46
     - memattr
     - Memory attribute byte, taken from the descriptor's MAIR field by the
       stage-1 leaf's attribute index.
   * - 54
     - perm_read
     - Reads are permitted at the requester's privilege.
   * - 55
     - perm_write
     - Writes are permitted at the requester's privilege.
   * - 56
     - perm_exec
     - Instruction fetches are permitted at the requester's privilege.
   * - 58:57
     - size
     - Size of the translation: 0 for 4 KB, 1 for 2 MB, 2 for 1 GB. It is the
       smaller of the stage-1 and stage-2 leaf sizes.
   * - 62:59
     - fault
     - Fault code, see `Faults`_. 0 when the translation succeeded.
   * - 78:63
     - asid
     - ASID of the context descriptor.
   * - 79
     - global
     - 1 when the stage-1 leaf has nG = 0.

When fault is not 0, every field other than tag and fault is 0. Responses
leave in the order in which their walks finish, which need not be the
order of the requests. A walk that ends on read data finishes on the edge
that registers its result, and one that ends on a stage-2 hit (the fast
path) finishes in the cycle of the hit. Walks that finish on the same edge
leave lowest walker number first, and a response found on a stage-2 hit
leaves in the cycle it is found only when no response is waiting.

Response channel
~~~~~~~~~~~~~~~~

A response transfers on a core_clk edge with tbu_rsp_valid and
tbu_rsp_ready both high. Once tbu_rsp_valid is high it stays high, with
tbu_rsp_payload unchanged, until the response is taken. Only core_rst_n and
test_mode end it earlier (see `Resets`_ and `Test access`_). Responses leave
in order, one on every edge while tbu_rsp_ready is high and responses are
waiting. The TBU may hold tbu_rsp_ready low for any number of cycles and may
change it on any edge, also in the cycle after a response is loaded, and no
response is lost or repeated.

From interface version 0x12 the response leaves through a two-slot output
buffer. The queue writes the slot that the write pointer names while that
slot is empty, and the port shows the slot that the read pointer names.
Each slot holds a payload, an epoch bit and a valid flag. The read pointer
is one-hot and has a copy for each half of the payload. This gives the SoC
the following structure at the port, counted in the routed netlist of
release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Logic inside the block
   * - tbu_rsp_ready
     - Its input buffer drives three cell inputs, which reach seven
       flip-flops through two to five cells: the four read pointer bits,
       the two valid flags and the register that holds their OR. It reaches
       no enable or select of a payload register.
   * - tbu_rsp_payload[79:0]
     - One AND-OR cell per bit, whose inputs are the two slot registers and
       two read pointer bits, some through an inverter or buffer, and then
       the output buffer. Five to seven cells lie in series from a register
       to the pin.
   * - tbu_rsp_valid
     - One AND cell of the register that holds the valid flags' OR, the
       core_rst_n pin and test_mode, and then the output buffer. The path
       from the core_rst_n pin is not timed, as for tbu_req_ready,
       axi_arvalid and axi_rready (see `Resets`_).

In versions 0x10 and 0x11 the response left from a single port register,
and tbu_rsp_ready reached the load enables of its 82 bits.

Permissions are combined from both stages. For a requester with privilege
``priv`` and a stage-1 leaf with AP1, AP2, PXN and UXN, and a stage-2 leaf
with S2R, S2W and S2XN:

- s1_read = priv or AP1
- s1_write = s1_read and not AP2
- s1_exec = (priv and not PXN) or (not priv and AP1 and not UXN)
- perm_read = s1_read and S2R
- perm_write = s1_write and S2W
- perm_exec = s1_exec and S2R and not S2XN

A request whose access is not permitted faults. A write needs perm_write,
an instruction fetch needs perm_exec, and a read (write and exec both 0)
needs perm_read. A request with write and exec both 1 needs both. The
permissions are checked after the output IPA has been translated, so a
fault of that translation wins. Of the two permission checks the stage-1
check comes first, so a request that fails both stages reports the stage-1
permission fault.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - 
   * - 1
     - disabled
     - CR.EN is 0.
   * - 2
     - bad_streamid
     - sid is 2^STRTAB_CFG.LOG2SIZE or more.
   * - 3
     - bad_ste
     - The stream table entry has V = 0.
   * - 4
     - bad_substreamid
     - ssid_valid is 1 and ssid is 2^CDMAX or more.
   * - 5
     - bad_cd
     - The context descriptor has V = 0.
   * - 6
     - s1_translation
     - VA at or above 2^VABITS, or a stage-1 descriptor that is invalid, a
       level-0 block, or a level-3 entry with T = 0.
   * - 7
     - s1_permission
     - The stage-1 permissions refuse the access.
   * - 8
     - s2_translation
     - A stage-2 descriptor that is invalid, a level-0 block, or a level-3
       entry with T = 0, on any IPA of the walk.
   * - 9
     - s2_permission
     - S2R = 0 on the IPA of a descriptor or table read, or the stage-2
       permissions refuse the access at the output address.
   * - 10
     - external_abort
     - An AXI4 read of the walk returned SLVERR or DECERR.

Checks are made in walk order, and the first one that fails gives the code.
The first fault after IRQ_STATUS.FAULT was cleared is also recorded in
FAULT_INFO and FAULT_ADDR.

Memory formats
--------------

The block reads 16 bytes at a time. A stream table entry and a context
descriptor are each one 16-byte word. A page table descriptor is 8 bytes,
taken from the lower half of the 16-byte word when address bit 3 is 0 and
from the upper half otherwise.

Stream table entry
~~~~~~~~~~~~~~~~~~

Entry ``sid`` lies at physical address STRTAB_BASE + 16 * sid.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Entry valid.
   * - 5:1
     - CDMAX
     - Number of substream ID bits, 0 to 20. Values above 20 are taken as 20.
   * - 21:6
     - VMID
     - Virtual machine ID.
   * - 63:22
     - CDBASE
     - IPA[47:6] of the context descriptor table.
   * - 99:64
     - S2TTB
     - PA[47:12] of the stage-2 level-0 table.
   * - 127:100
     - 
     - Ignored.

Context descriptor
~~~~~~~~~~~~~~~~~~

Descriptor ``n`` lies at IPA CDBASE * 64 + 16 * n, where n is ssid when
ssid_valid is 1 and 0 otherwise. Its IPA is translated by stage 2 before it
is read.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Descriptor valid.
   * - 6:1
     - VABITS
     - Size of the VA space in bits. A VA at or above 2^VABITS faults.
       Values above 48 are taken as 48.
   * - 22:7
     - ASID
     - Address space ID.
   * - 58:23
     - S1TTB
     - IPA[47:12] of the stage-1 level-0 table.
   * - 63:59
     - 
     - Ignored.
   * - 127:64
     - MAIR
     - Eight attribute bytes. Byte i is bits 64 + 8i + 7 to 64 + 8i.

Stage-1 descriptor
~~~~~~~~~~~~~~~~~~

Both stages use a 4 KB granule and four levels, 0 to 3. At level L the table
is indexed by VA bits 47 - 9L down to 39 - 9L, and the descriptor lies at
table base + 8 * index. Table addresses of stage 1 are IPAs, and each is
translated by stage 2 before it is read.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Descriptor valid.
   * - 1
     - T
     - At levels 0 to 2, 1 for a table and 0 for a block. At level 3, must be 1.
   * - 4:2
     - ATTRIDX
     - Index of the attribute byte in MAIR.
   * - 6
     - AP1
     - Unprivileged access allowed.
   * - 7
     - AP2
     - Read-only.
   * - 11
     - nG
     - Not global.
   * - 47:12
     - OA
     - Output address bits 47 to 12: the next table for a table descriptor,
       the output IPA otherwise. A level-1 block uses OA bits 47 to 30 and a
       level-2 block bits 47 to 21.
   * - 53
     - PXN
     - Privileged execute never.
   * - 54
     - UXN
     - Unprivileged execute never.
   * - others
     - 
     - Ignored. ATTRIDX, AP1, AP2, nG, PXN and UXN of table descriptors are
       ignored.

A level-0 block is invalid. A level-1 block maps 1 GB and a level-2 block
2 MB.

Stage-2 descriptor
~~~~~~~~~~~~~~~~~~

Stage 2 translates a 48-bit IPA over four levels from S2TTB, indexed as in
stage 1 by IPA bits.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - Descriptor valid.
   * - 1
     - T
     - As for stage 1.
   * - 6
     - S2R
     - Reads allowed.
   * - 7
     - S2W
     - Writes allowed.
   * - 47:12
     - OA
     - Output address bits 47 to 12 (a PA). A level-1 block uses OA bits 47
       to 30 and a level-2 block bits 47 to 21.
   * - 54
     - S2XN
     - Execute never.
   * - others
     - 
     - Ignored.

Stage-2 table descriptors carry no permissions. S2R of the leaf must be 1 for
every stage-2 translation of a descriptor or table address, or the walk ends
with s2_permission.

Commands
~~~~~~~~

A command is one 16-byte word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - OP
     - Opcode, see below.
   * - 23:8
     - SID
     - Stream ID.
   * - 43:24
     - SSID
     - Substream ID.
   * - 59:44
     - ASID
     - ASID.
   * - 75:60
     - VMID
     - VMID.
   * - 123:76
     - ADDR
     - VA or IPA. Bits 11 to 0 of the address are ignored.
   * - 127:124
     - 
     - Ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - OP
     - Command
     - Removes from the caches
   * - 0x01
     - INV_STREAM
     - The stream table entry of SID, every context descriptor of SID and
       every walk-cache entry of SID.
   * - 0x02
     - INV_CONTEXT
     - The context descriptor of SID and SSID.
   * - 0x03
     - INV_VMID
     - Every walk-cache and stage-2 entry of VMID. Walk-cache entries carry
       no VMID, so the whole walk cache is cleared.
   * - 0x04
     - INV_VA
     - Every walk-cache entry of ASID and VMID whose table covers ADDR as a
       VA, at levels 0, 1 and 2. Entries of ASID in other VMIDs may be
       removed as well.
   * - 0x05
     - INV_IPA
     - Every stage-2 entry of VMID whose leaf covers ADDR as an IPA, whatever
       the leaf's size. Walk-cache entries read through that leaf stay, so
       moving a page that holds stage-1 tables also needs INV_STREAM or
       INV_VMID.
   * - 0x06
     - SYNC
     - Nothing. Completes once every earlier command has completed and every
       response of a walk accepted before it has been taken by the TBU.
   * - others
     - 
     - Not executed. IRQ_STATUS.CMD_ERROR is set and CMDQ_ERR records the
       index. The queue goes on with the next command.

Registers
---------

Registers are 32 bits wide and take 32-bit accesses only (HSIZE = 2). An
access with another size ends with an ERROR response and changes nothing.
An access whose address phase comes while core_rst_n is asserted ends with
an ERROR response. One that began before the assertion may end with OKAY.
Addresses not in the table read as 0 and ignore writes. Reserved bits read
as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - IDR
     - RO
     - [7:0] number of walkers, [15:8] 0x12, the interface version.
   * - 0x004
     - CR
     - RW
     - [0] EN, translation enable. [1] CMDQ_EN, command queue enable.
       [2] WALK_CACHE_DIS, walk cache disable (see Caches).
       [7:4] AxCACHE, [10:8] AxPROT and [15:12] AxQOS of every read.
   * - 0x008
     - SR
     - RO
     - [0] SWEEPING, the caches are being swept. [1] CMDQ_IDLE, the queue is
       empty and no command is in progress. [2] BIST_ACTIVE.
   * - 0x010
     - STRTAB_BASE_LO
     - RW
     - [31:6] STRTAB_BASE[31:6].
   * - 0x014
     - STRTAB_BASE_HI
     - RW
     - [15:0] STRTAB_BASE[47:32].
   * - 0x018
     - STRTAB_CFG
     - RW
     - [4:0] LOG2SIZE, 0 to 16. Values above 16 are taken as 16 and read
       back as written.
   * - 0x020
     - CMDQ_BASE_LO
     - RW
     - [31:4] CMDQ_BASE[31:4].
   * - 0x024
     - CMDQ_BASE_HI
     - RW
     - [15:0] CMDQ_BASE[47:32].
   * - 0x028
     - CMDQ_CFG
     - RW
     - [3:0] LOG2SIZE, the queue holds 2^LOG2SIZE commands.
   * - 0x02C
     - CMDQ_PROD
     - RW
     - [15:0] producer index, written by software after it has stored
       commands.
   * - 0x030
     - CMDQ_CONS
     - RO
     - [15:0] consumer index. The command with index i lies at
       CMDQ_BASE + 16 * (i mod 2^LOG2SIZE). CONS advances when a command
       completes.
   * - 0x034
     - CMDQ_ERR
     - RO
     - [15:0] index of the last command that was not executed.
   * - 0x040
     - IRQ_STATUS
     - W1C
     - [0] SYNC_DONE, a SYNC completed. [1] CMD_ERROR. [2] FAULT, a response
       carried a fault, set when the faulting response is queued for the
       port, which may be before the TBU takes it.
   * - 0x044
     - IRQ_ENABLE
     - RW
     - [2:0] enables for the bits of IRQ_STATUS.
   * - 0x050
     - FAULT_INFO
     - RO
     - [3:0] fault code, [31:16] sid, of the first fault recorded.
   * - 0x054
     - FAULT_ADDR_LO
     - RO
     - VA[31:0] of that fault.
   * - 0x058
     - FAULT_ADDR_HI
     - RO
     - [15:0] VA[47:32] of that fault.

irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is 1. It follows a
change of either register within eight fab_clk cycles, because the registers
live on core_clk.

A register access takes several fab_clk cycles: the AHB-Lite interface
inserts wait states (HREADYOUT = 0) while the access crosses to core_clk and
back. An ERROR response takes the two cycles that AHB-Lite requires.

AXI4 manager
------------

Every read is one 16-byte beat (ARLEN = 0, ARSIZE = 4) except command
fetches, which read up to four commands in one INCR burst and never cross
the end of the queue or a 4 KB boundary. ARBURST is INCR and ARLOCK is 0.
ARCACHE, ARPROT and ARQOS come from CR. Walker n reads with ARID n, and the
command queue with ARID 15. Each walker has at most one read outstanding,
so beats with one ARID return in order. RREADY is 1 whenever the core is
out of reset and test_mode is 0.

Reads registered in the walkers and the command fetch share one
round-robin of N + 1 requesters, walkers 0 to N - 1 and then the command
fetch. A read found on a stage-2 response, a new request's leaf read among
them, goes ahead of them, except that a grant to such a read while a
registered read or the command fetch waits is followed by a grant from the
round-robin. A waiting read or command fetch therefore gets the channel
within 2(N + 1) address handshakes (26 for twelve walkers), whatever the
memory latency and the arready pattern. In the cycle before a new
request's stage-2 response from the pipeline, a walker's read found on a
stage-2 response gives way to the registered reads and the command fetch.
With axi_arready high, the new request's leaf read is then granted in the
cycle it is found, so the issue latency holds under load.

A read that returns SLVERR or DECERR ends its walk with external_abort. A
command fetch that returns one sets IRQ_STATUS.CMD_ERROR, records the
index in CMDQ_ERR and does not execute that command.

Translation
-----------

A request is translated in these steps:

1. If CR.EN is 0, it faults with disabled. If sid is 2^LOG2SIZE or more it
   faults with bad_streamid.
2. The stream table entry is read. V must be 1, and ssid must fit CDMAX when
   ssid_valid is 1.
3. The IPA of the context descriptor is translated by stage 2, and the
   descriptor is read. V must be 1, and VA must lie below 2^VABITS.
4. Stage 1 is walked from S1TTB. Each table address is an IPA, translated by
   stage 2 before the read.
5. The output IPA of the stage-1 leaf is translated by stage 2, and the
   permissions of both leaves are combined and checked.

PA = stage-2 output of (stage-1 output IPA). Results may be served from the
caches, which hold stream table entries, context descriptors, stage-1 table
descriptors of levels 0 to 2, and stage-2 translations with their leaf size.
A cached entry is used until an invalidation removes it, so software must
invalidate after it changes a table entry that the block may have read.

Performance
-----------

These figures hold with a memory that answers each read 64 core_clk cycles
after its AR handshake, and with CR.WALK_CACHE_DIS at 0.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Design
     - Required
   * - Core_clk edges from the edge that accepts a request (tbu_req_valid
       and tbu_req_ready high) to the edge that raises axi_arvalid for its
       leaf descriptor read, for a request whose walk reads nothing but the
       leaf descriptor (issue latency). With axi_arready high the AR
       handshake happens on the following edge.
     - 7
     - 8 at most
   * - Cycles per completed walk in a sustained stream of such requests, with
       every walker busy (walk interval), for N walkers (IDR[7:0])
     - 74 / N, which is 9.25 for eight walkers and 6.17 for twelve
     - 9.5 at most, with eight walkers or more
   * - Requests accepted
     - one every two cycles at most
     - 

tbu_req_ready is high only while a walker will be free on the edge after
an acceptance: a walker that is free, or one whose walk ends on the next
edge with its response leaving then, which is known in the cycle that the
compare of its last stage-2 lookup hits. An accepted request therefore
starts its walk on the edge after its acceptance, and the issue latency
holds whatever other walks are in flight.

The figures are those of walks whose stage-1 leaf is a 4 KB page. A walk
whose stage-1 leaf is a 2 MB block looks up the walk cache once more
before its leaf read and looks up its output address in a registered
stage-2 lookup, so its leaf read rises 13 edges after acceptance, and a
sustained stream of such walks completes one walk every 82 / N cycles.

Caches
------

The caches change no result, only which reads a walk makes, so they are
given here for the performance figures and for tests that aim at one set.
Every cache has 256 sets. A lookup takes the lowest hitting way, a fill
takes the way that a round-robin counter of the cache gives, and an
invalidation clears every matching way. A walk starts from the deepest
stage-1 level that hits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Entry
     - Ways
     - Set index
   * - Stream table entry
     - 2
     - sid[7:0] ^ sid[15:8]
   * - Context descriptor
     - 2 (shared with stream entries)
     - sid[7:0] ^ sid[15:8] ^ n[7:0] ^ n[15:8] ^ n[19:16] ^ 0x5A, where n
       is the descriptor number
   * - Stage-1 table entry, level L
     - 4
     - P[28:21] ^ P[36:29] ^ P[44:37] ^ P[47:45] ^ salt, where P is VA[47:21]
       with the bits below level L cleared (level 0 keeps VA[47:39], level 1
       VA[47:30], level 2 VA[47:21]), and salt is 0xC3, 0x5A and 0x00 for
       levels 0, 1 and 2
   * - Stage-2 translation of a 4 KB IPA page
     - 2
     - IPA[19:12] ^ IPA[27:20] ^ IPA[35:28] ^ IPA[43:36] ^ IPA[47:44]

Stage-1 table entries are tagged with ASID, stream ID and S1TTB, and
stage-2 entries with VMID and S2TTB. Every stage-1 table entry of a stream
is read through that stream's stage-2 tables, and streams never share
walk-cache entries, so contexts that share an ASID or VMID but not their
tables never share entries. Stream table entries and context descriptors
that fault are not cached.

While CR.WALK_CACHE_DIS is 1, every lookup in the walk cache misses, so
each walk reads every stage-1 level from memory down to its leaf, each
table address behind its stage-2 translation. The bit changes nothing
else:

- Fills are still written, so the walk cache keeps filling while the bit is
  set. As with the bit at 0, a fill may be dropped (see Where requests
  meet), so only on an otherwise idle block does a walk fill every level
  that it read.
- Invalidations and SYNC act on the walk cache exactly as with the bit at 0.
  Entries filled while the bit was set are removed by the invalidations that
  match them.
- The configuration cache and the stage-2 cache are used as before.

A lookup uses the value of the bit in its compare cycle. A write to CR
takes effect on the core_clk edge that acknowledges it, before its AHB
response. So a request accepted after the AHB response of the write that
sets the bit reads every stage-1 level from memory, and one accepted
earlier may read any subset of them. A walk in flight while CR is written
may hit on some levels and miss on later ones, in any order. Its result is
the same either way.

Clearing the bit needs no invalidation, but entries filled while it was
set are used again from then on. As at every time, a table that software
changed without an invalidation may give the old or the new entry.

Invalidation and sync
---------------------

Commands run one at a time in queue order. An invalidation completes once
every matching entry has been removed from the caches and no walk that was
in flight when it started can still fill a matching entry. A walk that was
in flight at that time may still return a result built from the old
entries, and a SYNC is the only point after which software can rely on
every earlier invalidation. The SYNC completes when:

- every earlier command has completed,
- every walk accepted before the SYNC has finished, and
- every response of those walks has been taken by the TBU (tbu_rsp_valid and
  tbu_rsp_ready both high on a core_clk edge).

On completion CMDQ_CONS moves past the SYNC and IRQ_STATUS.SYNC_DONE is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests for one stream or one VA
     - Both are walked and answered, in either order. Both may fill the same
       entry, into two ways. Both responses are correct.
   * - Two walks that fill one set
     - Each fill takes the way that the set's replacement picks, and may evict
       the other's entry. Later requests still get correct results.
   * - A fill against a running invalidation
     - A fill that the invalidation matches is dropped. Other fills go on.
   * - A request during an invalidation
     - A cache entry that the invalidation matches is not used, even before it
       has been removed. The walk reads memory instead.
   * - A SYNC behind a running invalidation
     - The SYNC waits until the invalidation completes.
   * - A SYNC while a response is held by tbu_rsp_ready low
     - The SYNC waits until the TBU takes it.
   * - Software changes a table without an invalidation
     - A later translation may use the old or the new entry.
   * - Two register writes from AHB
     - Take effect in order.
   * - A write to CMDQ_PROD during a command
     - The running command completes, then the queue goes on up to the new
       index.
   * - A write to CR.WALK_CACHE_DIS during walks
     - Each lookup uses the bit as it stands in its compare cycle. Walks in
       flight may mix hits and misses, and their results do not change.
   * - An invalidation or SYNC while CR.WALK_CACHE_DIS is 1
     - As with the bit at 0. Matching entries are removed from the walk
       cache, including those filled while the bit was set.
   * - Walker lookups against other accesses at the walk cache or the
       stage-2 cache
     - Walker lookups take the slots that new requests, sweeps, scans and
       fills leave, round-robin among the walkers. The stage-2 lookup made
       on stage-1 read data goes ahead unless the previous walker lookup
       there was such a lookup and a registered one waits.
   * - Traffic that never pauses
     - Every accepted request is answered, and every command that CMDQ_PROD
       has published completes, each SYNC included.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n
     - Walkers, lookup pipeline, command queue and registers return to their
       reset values. axi_arvalid, axi_rready, tbu_rsp_valid and
       tbu_req_ready are 0 during reset, forced from the pin, so they fall
       as the reset is asserted. core_rst_n must stay asserted for at least
       3 rising edges of core_clk, since it reaches the registers through
       two retiming stages. A shorter pulse lets these outputs rise again
       before the registers are reset, and a request or AR handshake in that
       window is lost. After the release the caches are
       swept invalid in 256 cycles, with SR.SWEEPING set, and tbu_req_ready
       stays 0 until the sweep ends. AHB accesses end as given in
       `Registers`_. Reads outstanding at the reset are forgotten,
       so the interconnect must be reset with the port, as AXI4 requires.
   * - fab_rst_n
     - Resets the AHB-Lite interface and the fabric half of the register
       bridge. An access in flight is dropped and the core half returns to
       idle. A write that had already crossed to core_clk may still take
       effect. Translation continues. The interface accepts an address phase on
       the first fab_clk edge after fab_rst_n rises.
   * - tap_trst_n
     - Asynchronously resets the TAP, the IJTAG network and the scan
       configuration, so test_mode is 0. If a BIST is running, it stops, the
       macros return to the functional path and the caches are swept.
       Otherwise the caches keep their entries.

Register reset values are 0, except IDR and SR.CMDQ_IDLE, which reads 1
while the queue is empty.

Test access
-----------

The TAP has a 4-bit instruction register, which captures 0b0101 and takes
the shifted instruction on the falling edge of tap_tck in Update-IR.
tap_tdo is driven from a register on the falling edge of tap_tck.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32-bit IDCODE, the default after reset. Its value is the IDCODE
       parameter of halong_tcu, 0x34A1_0001 by default. Bits [31:28] are
       the version (see Interface versions).
   * - IJTAG
     - 0b1000
     - The IJTAG network, see below.
   * - BYPASS
     - 0b1111
     - 1-bit bypass. Every other code also selects BYPASS.

The IJTAG network starts with two segment-insertion bits, SIB_SCAN nearest
tap_tdi and SIB_BIST nearest tap_tdo. A SIB is a 1-bit register in the
path. When its bit has been updated to 1 the SIB is open, and its segment
is inserted in front of the SIB bit, on the tap_tdi side. Every register of
the network shifts towards tap_tdo, bit 0 first, and captures on
Capture-DR and updates on the falling edge of tap_tck in Update-DR of the
IJTAG instruction.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Fields
   * - SCAN_CFG
     - 1
     - [0] test_mode. Segment of SIB_SCAN.
   * - BIST_CFG
     - 5
     - Update: [3:0] select of macros 0 to 3, [4] run. Capture: [3:0] fail
       of macros 0 to 3, [4] done.
   * - BIST_WALK
     - 5
     - As BIST_CFG for macros 4 to 7.
   * - BIST_S2
     - 3
     - As BIST_CFG for macros 8 and 9, with run at [2].

The segment of SIB_BIST is BIST_CFG nearest tap_tdi, then BIST_WALK, then
BIST_S2. Macros are numbered 0 and 1 for the configuration tags of ways 0
and 1, 2 and 3 for the configuration data, 4 to 7 for the walk cache and 8
and 9 for the stage-2 cache. In the netlist they are, in that order,
u_cfg_cache.u_tag_way0.u_macro, u_cfg_cache.u_tag_way1.u_macro,
u_cfg_cache.u_data_way0.u_macro, u_cfg_cache.u_data_way1.u_macro,
u_walk_cache.u_way0.u_macro to u_walk_cache.u_way3.u_macro, and
u_s2_cache.u_way0.u_macro and u_s2_cache.u_way1.u_macro.

A SIB captures its own open bit, and SCAN_CFG captures test_mode. The fail
bits of a BIST register capture 0 unless its done bit is 1. Test-Logic-Reset
reached through tap_tms selects IDCODE and closes both SIBs on the falling
edge of tap_tck in that state, but keeps SCAN_CFG and the BIST registers,
so a running BIST goes on. tap_trst_n clears the whole network at once.

A BIST starts when a run bit is updated from 0 to 1. It tests every macro
selected in a register whose run bit is 1, with March C- on core_clk. From
the request of a test until done, no command is fetched or started, and a
command in progress completes first. The BIST waits until no walk or
command is in progress and every response has been taken by the TBU, holds
tbu_req_ready at 0, runs, sweeps the caches invalid and then sets done in
each register whose run bit is 1, and the fail bit of each macro that read
a wrong value. done and the fail bits stay until the run bit is updated to
0 or tap_trst_n is asserted, and a core reset leaves them as they are.
Clearing run after done does not change the caches. Updating every run bit
to 0 during a test stops it as tap_trst_n does: the macros return to the
functional path and the caches are swept, with no done. A run bit that
rises during a test restarts it with the new selection. A core reset
during a test stops it, and the test starts again from its beginning once
the reset ends if a run bit is still 1. BIST is run with test_mode at 0.

While test_mode is 1, tbu_req_ready, tbu_rsp_valid, axi_arvalid,
axi_rready and irq are held at 0.

Leaving test mode
~~~~~~~~~~~~~~~~~

While test_mode is 1 every scan flip-flop is clocked by its scan clock, so
a scan load leaves any value in any register, CR included. The functional
resets are synchronous and take effect only on edges of the functional
clocks, which reach the registers once test_mode is 0. The SoC must
therefore leave test mode in this order:

1. Assert core_rst_n and fab_rst_n, with the scan clocks stopped and
   scan_en at 0.
2. Clear test_mode through the IJTAG network (Update-DR of SCAN_CFG), or
   by asserting tap_trst_n.
3. With core_clk and fab_clk running, keep core_rst_n asserted for at least
   4 rising edges of core_clk, counted from the falling edge of tap_tck in
   the Update-DR of SCAN_CFG that clears test_mode, or from the assertion
   of tap_trst_n, and keep fab_rst_n asserted for at least 4 rising edges
   of fab_clk counted from the same point, of which the last 2 come after
   the fourth core_clk edge.
4. Release both resets. core_clk must run at least as fast as fab_clk, as
   the register bridge requires in any case.

core_rst_n reaches the registers through two retiming stages, so the third
core_clk edge resets them, and the fourth covers an edge that the clock
multiplexers may shorten when test_mode changes. The fabric registers reset
on the first fab_clk edge, and the two fab_clk edges after the core half's
reset empty the synchronizers that come from it (acknowledge and
interrupt). After step 4 every register holds its reset value, and the
caches are swept as after any reset. The one exception is a BIST request
left standing: with a run bit at 1 the core reset keeps whatever done and
fail bits the scan load left, so every run bit must be 0 before step 1. irq is held at 0 by test_mode only, so
between step 2 and the first fab_clk edge it may show a scanned value, and
the SoC ignores irq until step 4.

If the resets are shorter or are released before test_mode clears, the
block leaves test mode with whatever the scan load left in the registers
that missed their reset. CR may then enable translation and the command
queue with random bases, the walkers may issue AXI4 reads to random
addresses, random responses may leave on the TBU port, irq may follow a
random IRQ_STATUS and IRQ_ENABLE, and an AHB-Lite transfer may end with a
random HREADYOUT and HRESP. tbu_rsp_valid, tbu_req_ready, axi_arvalid and
axi_rready are still 0 while core_rst_n is asserted. Nothing but a reset of
the length above returns the block to its reset state.

Interface versions
------------------

IDR[15:8] gives the interface version and IDCODE[31:28] the version of the
block, so that software and a tester tell the releases apart.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - IDR[15:8]
     - IDCODE[31:28]
     - Change
   * - 0x10
     - 1
     - First release.
   * - 0x11
     - 2
     - CR[2] WALK_CACHE_DIS added, reset 0. With the bit at 0 the block
       behaves as version 0x10.
   * - 0x12
     - 3
     - The response leaves through a two-slot output buffer (see
       `Response channel`_), and leaving test mode has a minimum reset
       length (see `Leaving test mode`_). From release 3.1 the version also
       has responses in finish order with the arbiters between walkers
       bounded (the AR channel's under every arready pattern from release
       3.2), walk-cache entries tagged by stream with the invalidation
       scopes of `Commands`_, command fetches that stop at 4 KB lines, TAP
       updates on the falling edge of tap_tck, and a finished BIST kept
       through a core reset. From release 3.3 a request is accepted only
       while a walker will be free to take it (see `Performance`_).
       Registers are as in version 0x11.
