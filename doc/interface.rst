Norma-WCB interface
===================

Norma-WCB takes decrypted DMA write beats on its west edge, checks each beat
against an attested ownership table, merges the beats that pass into 64-byte
lines and sends each released line east in two beats with a 64-bit keyed MAC.
A 528-bit NoC read-return bus crosses the block from south to north through two
register stages. This page gives everything that is seen at the ports and in
the registers, and it is the reference for the testbench.

Clocks and resets
-----------------

======================  =========  ==============================================
Signal                  Period     Notes
======================  =========  ==============================================
``core_clk``            943 ps     Every port except the AXI4-Lite ports.
``cfg_clk``             1886 ps    ``core_clk`` divided by 2, rising edges aligned.
``core_rst_n``          --         Active low, synchronous to ``core_clk``.
``cfg_rst_n``           --         Active low, synchronous to ``cfg_clk``.
======================  =========  ==============================================

The two clocks are synchronous, so signals pass between them without
synchronizers. Both resets are synchronous, and each reset clears only its
own domain.

``core_rst_n`` must be held low for at least 2 ``core_clk`` cycles and
``cfg_rst_n`` for at least 2 ``cfg_clk`` cycles. After ``core_rst_n`` rises the
ownership table is swept invalid in 256 cycles, and the sweep counts as part of
the core reset. A beat can first be taken at the 258th rising edge after the
first edge that samples ``core_rst_n`` high. ``in_ready`` is low in every cycle in which ``core_rst_n`` is
low or the sweep runs. ``out_valid`` is low from the first rising edge that
samples ``core_rst_n`` low until the sweep has ended, so a beat taken at that
edge was offered before the reset and counts as delivered. The core registers
take the reset one cycle after the port, through a retiming register, so that
the reset tree has a whole cycle.

The AXI4-Lite ready outputs (``axil_awready``, ``axil_wready`` and
``axil_arready``) are low while ``cfg_rst_n`` is low, from the first ``cfg_clk``
edge that samples ``core_rst_n`` low until the sweep has ended, and after a reset
of ``cfg_rst_n`` alone until the core side has finished any command that was
running. No register write can therefore be lost to the sweep, and no
completion of an old command can be taken for a new one. A transfer taken in
the first core cycle of a core reset reaches only the control registers, which
that reset does not clear, and a command it starts is executed after the
sweep.

A core reset alone clears the combine buffer, the engines, the egress queue,
the drop log, the counters and the table, and it ends any running command. A
command that the control side still requests when the sweep ends is executed
again. A command requested when the sweep ends runs before any beat taken
after the reset reaches the log, so a repeated LOG_POP finds the log empty. A
cfg reset alone clears
the control registers (CTRL, TIMEOUT and the command operands) and the request
of a running command. The core side completes that command and drops its
acknowledge without a report.

Ports
-----

Ingress (west, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ======================================================
Port               Width  Dir  Description
=================  =====  ===  ======================================================
``in_valid``       1      in   A beat is offered. An offered beat may be withdrawn before it is
                                 taken.
``in_ready``       1      out  The beat is taken at the rising edge when both are high.
``in_data``        128    in   Byte j of the beat in bits ``8j+7:8j``.
``in_byte_en``     16     in   Bit j enables byte j.
``in_addr``        52     in   Byte address of byte 0 of the beat.
``in_req_id``      16     in   Requester ID. It is kept only in the drop log.
``in_domain``      8      in   Trust domain of the requester.
``in_fence``       1      in   The beat is a fence and carries no data.
=================  =====  ===  ======================================================

Egress (east, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ======================================================
Port               Width  Dir  Description
=================  =====  ===  ======================================================
``out_valid``      1      out  A beat is offered. It is held until taken.
``out_ready``      1      in   The beat is taken at the rising edge when both are high.
``out_data``       256    out  Byte j of the beat in bits ``8j+7:8j``.
``out_mask``       32     out  Bit j is set when byte j was written.
``out_addr``       52     out  Byte address of byte 0 of the beat.
``out_domain``     8      out  Trust domain of the line.
``out_tag``        64     out  MAC tag of the line, the same on both beats.
``out_last``       1      out  Set on the second beat of a line.
=================  =====  ===  ======================================================

Every egress output is stable while ``out_valid`` is high and ``out_ready`` is
low, except ``out_tag``, which a test-mode capture edge clears (see Test mode).

Pass-through (south to north, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ===  ================================================
Port                    Width  Dir  Description
======================  =====  ===  ================================================
``noc_rr_in_data``      512    in   Read-return data, south edge.
``noc_rr_in_ctrl``      16     in   Read-return control, south edge.
``noc_rr_out_data``     512    out  ``noc_rr_in_data`` delayed by exactly 2 cycles.
``noc_rr_out_ctrl``     16     out  ``noc_rr_in_ctrl`` delayed by exactly 2 cycles.
======================  =====  ===  ================================================

No stage of the pass-through has a reset.

Key sideband (west, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ======================================================
Port               Width  Dir  Description
=================  =====  ===  ======================================================
``key_load``       1      in   Loads ``key_value`` into the key register.
``key_value``      128    in   MAC key. It cannot be read back.
=================  =====  ===  ======================================================

The key register is cleared by ``core_rst_n``.

Control (west, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite with a 12-bit address and 32-bit data: ``axil_awvalid``,
``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``,
``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``,
``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``.
One write and one read can be outstanding. The write address and data are
taken together. A write whose ``axil_wstrb`` is not ``4'hF`` is ignored at
every address, CMD included, answered with SLVERR, and sets no flag. Writes to
read-only registers are ignored with OKAY. Reads of unused addresses return
zero with OKAY, and writes to them with a full strobe are ignored with OKAY.

Test (west and east)
~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ======================================================
Port               Width  Dir  Description
=================  =====  ===  ======================================================
``test_mode``      1      in   0 in functional mode.
``scan_enable``    1      in   0 in functional mode. Also the test enable of every clock gate.
``scan_in``        16     in   Scan chain inputs, west edge.
``scan_out``       16     out  Scan chain outputs, east edge.
=================  =====  ===  ======================================================

Write beats
-----------

A beat covers one quarter of one 64-byte line. Its address must be 16-byte
aligned, and ``in_addr[5:4]`` selects the quarter. Byte j of the beat is byte
``16*in_addr[5:4] + j`` of the line whose address is ``in_addr[51:6]``.

Each beat is checked against the ownership table. A beat that passes is written
into the open line of its address, or into a newly opened line, and only its
enabled bytes are written. Within a line the bytes of a later beat replace
those of an earlier one. A beat whose byte enables are all zero is checked and
counted like any other beat, but it opens no line and writes nothing.

A beat is dropped when any of the following holds, and the first reason in
this order is the one logged:

====  ===========  ==============================================================
Code  Reason       Condition
====  ===========  ==============================================================
1     malformed    ``in_addr[3:0]`` is not zero.
2     revoked      The beat read a table entry that a command cleared before the
                   beat's verdict was registered. A beat's verdict counts as
                   registered when it leaves S2, so a beat that a stall holds in S0
                   to S2 can be dropped as revoked however long ago it was taken.
3     parity       The word read from either way of the set has a parity error.
4     miss         No valid way of the set has the beat's page tag.
5     domain       The matching entry's domain differs from ``in_domain``.
6     subpage      The matching entry's bitmap bit for ``in_addr[11:8]`` is clear.
====  ===========  ==============================================================

A dropped beat changes no line. It increments the counter of its reason and is
entered into the drop log, which holds 8 entries. When the log is full, later
drops are counted but not logged, and STATUS.LOG_OVERFLOW is set until the next
core reset.

A fence (``in_fence`` high) is not checked, counted or logged. When a fence is
taken, ``in_ready`` stays low until every line that was open, or that was opened
by an older beat, has been released. Every byte written before the fence
therefore leaves in a line that is released before any line written after it.

Ownership table
---------------

The table has 256 sets of 2 ways, one entry per 4 KiB page. The set index is
``in_addr[19:12]`` and the tag is ``in_addr[51:20]``. If both ways match, way 0
is used.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
31:0       tag          ``in_addr[51:20]`` of the page.
39:32      domain       Owning trust domain.
55:40      bitmap       Bit s allows writes to sub-page s (``in_addr[11:8]``).
56         valid        Entry is valid.
62:57      reserved     Written as zero and ignored.
63         parity       Even parity over bits 63:0.
=========  ===========  ===================================================

The parity bit is computed by the hardware on every table write. When
CTRL.PARITY_INVERT is set, the written parity is inverted, so that the parity
drop can be tested. PARITY_INVERT applies to TABLE_WRITE only. The sweep and
REVOKE write the entry as zero.

Releases
--------

A line is released when one of the following holds. At most one line is
released per cycle, and when several reasons apply in one cycle they are served
in this order:

#. Full: every byte of the line has been written.
#. Flush: a command revokes the line's page or rewrites its table entry.
#. Fence: a fence is waiting and the line is open.
#. Capacity: 30 or more lines are open. The oldest open line is released.
#. Timeout: the line has been open for more than TIMEOUT cycles since it was
   opened. TIMEOUT = 0 disables the timeout.

A released line closes at once, so a later beat to the same address opens a new
line. Beats that were already headed for the released line still write into it
before it is read. Lines leave egress in the order in which they were released.

Egress
------

Each line leaves in two beats. The first carries line bytes 0 to 31 with
``out_addr = {line address, 6'b000000}``, and the second carries bytes 32 to 63
with ``out_addr = {line address, 6'b100000}`` and ``out_last`` set. Bytes that no
beat wrote are zero in ``out_data`` and clear in ``out_mask``.

MAC
---

The tag is a keyed sponge on the Ascon-p permutation, with the key concatenated
with the message as in "A Lightweight, Plug-and-Play and Autonomous JTAG
Authentication IP for Secure Device Testing", Section II.A. The permutation is
Ascon-p with 12 rounds as in NIST SP 800-232, "Ascon-Based Lightweight
Cryptography Standards for Constrained Devices", Section 3.

The state is five 64-bit words x0 to x4. The message is three 256-bit blocks,
each XORed into x0 to x3 and followed by 12 rounds. Words are taken from bytes
in little-endian order, so that ``LE64(D[i..i+7])`` has byte i in bits 7:0. D is
the line after unwritten bytes are zeroed.

=========  ===========================================================================
Step       Operation
=========  ===========================================================================
Start      x0 = x1 = x2 = x3 = 0, x4 = ``64'h80200C0C00400000``
B1         x0 ^= key[63:0], x1 ^= key[127:64], x2 ^= LE64(D[0..7]), x3 ^= LE64(D[8..15])
B2         x0, x1, x2, x3 ^= LE64(D[16..23]), LE64(D[24..31]), LE64(D[32..39]), LE64(D[40..47])
B3         x0 ^= LE64(D[48..55]), x1 ^= LE64(D[56..63]), x2 ^= mask, x3 ^= {10'b0, domain, line address}
Tag        x0 after the third permutation
=========  ===========================================================================

The mask word has bit i set when byte i of the line was written, and the line
address is ``in_addr[51:6]`` (46 bits). The IV byte fields give the key length
in bits (``0x80``), the rate in bytes (``0x20``), the rounds of each permutation
(``0x0C``, ``0x0C``) and the tag length in bits (``0x0040``).

The key register is loaded at the edge that ends a cycle in which ``key_load``
is high. A line takes the key held when it is dispatched to an engine, which
can be any time after its release while egress is held. Along egress order a
line never carries an older key than the line before it.

Registers
---------

All registers are 32 bits wide.

======  ==================  ======  ===================================================
Offset  Name                Access  Fields
======  ==================  ======  ===================================================
0x000   ID                  RO      ``32'h4E574342``
0x004   CTRL                RW      [0] PARITY_INVERT, reset 0
0x008   STATUS              RO      [0] CORE_READY, [1] CMD_BUSY, [2] CMD_DONE,
                                    [3] LOG_VALID, [4] LOG_OVERFLOW, [5] CMD_ERROR.
                                    CORE_READY reads as 1, since no read is taken
                                    before the sweep ends.
0x00C   TIMEOUT             RW      [15:0] cycles of ``core_clk``, reset 512
0x010   TABLE_INDEX         RW      [7:0] set, [8] way
0x014   TABLE_WDATA_LO      RW      Entry bits 31:0
0x018   TABLE_WDATA_HI      RW      [30:0] entry bits 62:32
0x01C   REVOKE_PAGE_LO      RW      Page bits 31:0 (``in_addr[43:12]``)
0x020   REVOKE_PAGE_HI      RW      [7:0] page bits 39:32 (``in_addr[51:44]``)
0x024   CMD                 WO      [1:0] command
0x028   TABLE_RDATA_LO      RO      Word of the last TABLE_READ, bits 31:0
0x02C   TABLE_RDATA_HI      RO      Bits 63:32
0x030   LOG_HEAD0           RO      [31] valid, [26:24] reason, [23:16] domain, [15:0] requester ID
0x034   LOG_HEAD1           RO      ``in_addr[35:4]`` of the oldest logged drop
0x038   LOG_HEAD2           RO      [15:0] ``in_addr[51:36]``
0x040   CNT_BEATS           RO      Data beats taken at the port
0x044   CNT_DROP_MALFORMED  RO      Drops with reason 1
0x048   CNT_DROP_REVOKED    RO      Drops with reason 2
0x04C   CNT_DROP_PARITY     RO      Drops with reason 3
0x050   CNT_DROP_MISS       RO      Drops with reason 4
0x054   CNT_DROP_DOMAIN     RO      Drops with reason 5
0x058   CNT_DROP_SUBPAGE    RO      Drops with reason 6
0x05C   CNT_LINES_OUT       RO      Lines sent at egress
======  ==================  ======  ===================================================

CMD and every bit outside the listed fields read as zero, and bits outside the
fields are ignored on write. Every register written through AXI4-Lite is
cleared by ``cfg_rst_n``. The counters are 32-bit, wrap, and are cleared by
``core_rst_n`` only. CMD_DONE is set when a command completes and cleared by
the next write of CMD. CMD_DONE and CMD_ERROR are cleared by ``cfg_rst_n``.

Commands
~~~~~~~~

A write of CMD starts a command. CMD_BUSY is set until it completes. A write of
CMD while CMD_BUSY is set is ignored, answered with SLVERR and sets CMD_ERROR,
which the next accepted write of CMD clears. A command uses the operands held
when CMD was written.

====  ============  ============================================================
Code  Command       Action
====  ============  ============================================================
0     TABLE_WRITE   Writes TABLE_WDATA to the entry at TABLE_INDEX.
1     TABLE_READ    Reads the entry at TABLE_INDEX into TABLE_RDATA.
2     REVOKE        Revokes the page in REVOKE_PAGE.
3     LOG_POP       Removes the oldest entry of the drop log.
====  ============  ============================================================

REVOKE clears every valid way of the page's set whose tag is the page's. Beats
of the page that have read the old entry but whose verdict is not yet
registered are dropped as revoked. Every open line of the page is then
released while ingress is stopped, and the command completes when every line
released up to that point, of any page, has left egress (its last beat taken).
With ``out_ready`` held low the command therefore waits. While the command
runs, a beat of the page that fails its check is logged as revoked. After
completion no byte of the page is accepted until the page is written into the
table again, and its beats are dropped as misses.

TABLE_WRITE writes the new entry first, in the same table cycle that marks the
beats of the old and the new page that read the table before it as revoked.
The old page is that of the entry's previous word, if that word was valid.
It then releases the open lines of both pages while ingress is stopped, and
completes, as REVOKE does, when every line released up to that point has left
egress. Beats after the write are checked against the new entry, and a beat of
either page that fails its check before completion is logged as revoked. A
page that changes owner therefore never has a line that holds bytes of two
domains.

A TABLE_READ stops ingress for one or two cycles. A TABLE_WRITE or REVOKE
stops ingress for up to five cycles, and up to three more for each open line
of the page that it flushes.

Where requests meet
-------------------

A beat picks its line in the cycle after it is taken, or at the end of a stall
of S0 to S2 that holds it (a command's table access or flush, a mask read, no
free line, a fence). A line released before then is not joined, and the beat
opens a new line.

=====================================  =================================================================
Case                                   Outcome
=====================================  =================================================================
Beats to one line                      Applied in arrival order. The later beat's bytes win.
Beat and a full release of its line    A beat that found the line open writes it before the line is read.
                                       A beat that arrives after the release opens a new line.
Beat and a timeout, capacity or        As for a full release, and every byte leaves exactly once.
fence release
Beat and REVOKE of its page            A beat whose verdict was registered before the entry was cleared
                                       is written, and its line is released by the command. A beat whose
                                       verdict was not yet registered is dropped as revoked, and so is
                                       a later beat until the command completes. Later beats miss.
Beat and TABLE_WRITE of its set        As for REVOKE of the old and the new page. A beat after the
                                       command is checked against the new entry.
Release read and mask read             A partial line's mask read takes the mask memory for one cycle,
                                       and ingress stops for that cycle. A full line needs no mask read.
Key load and a line                    A line takes the key held when it is dispatched to an engine, which
                                       can be any time after its release while egress is held. Along
                                       egress order a line never carries an older key than the line
                                       before it.
Egress back-pressure                   Lines wait in the engines and the release queue. When every line
                                       is held, ingress stops. No byte is lost.
Core reset alone                       Open lines, queued lines and lines in the engines are discarded.
                                       The control registers keep their values.
Cfg reset alone                        Lines and counters are kept. A running command completes inside.
Both resets                            Everything is cleared, and the core side becomes ready 256 cycles
                                       after ``core_rst_n`` rises.
Test-mode entry                        See Test mode.
=====================================  =================================================================

Test mode
---------

In functional mode ``test_mode`` and ``scan_enable`` are low. In scan shift both
are high. While ``test_mode`` is high the key reads as zero inside the block, so
lines that are hashed in test mode carry the tag of a zero key.

The registers of the MAC engines hold values from which the key can be
computed, because Ascon-p can be inverted. They form scan segments of their
own, whose outputs are forced to zero by a flag that is not scanned. The tag
registers of the egress queue and ``out_tag`` hold values computed from the
key too, and sit in the same segments. The flag is cleared while
``test_mode`` is low, and it is set by the first clock edge at which
``test_mode`` is high and ``scan_enable`` is low. At that edge every engine
register and every tag register is cleared through its D input, and the
engine and queue clock gates are held open until then, so an idle engine is
cleared too. A tester must therefore raise ``test_mode``, apply one capture
edge with ``scan_enable`` low, and only then shift.

A line in the egress queue at that edge keeps its data, mask, address and
domain and leaves with a zero tag. A line in an engine at that edge leaves
with zero data, mask, address, domain and tag.
