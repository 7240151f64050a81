Hulun-XMV interface
===================

Hulun-XMV has two clock domains. The core side runs on ``clk`` at 1.0 GHz. It takes operations
and returns completions to the core and asks the core's table walker for translations, all on
the north edge. It fetches source lines from the cache fabric on the west edge and sends store
beats on the east edge. The register slave runs on ``hclk`` at 250 MHz or slower, asynchronous to
``clk``, and has a 32-bit AHB-Lite port on the south edge.

Cycles are counted as in Hulun-XMV specification, Pipelines. The rule for an operation whose
operands overlap is explained with examples in Hulun-XMV specification, Ordering.


Conventions
-----------

Handshakes
~~~~~~~~~~

Every port of the ``clk`` domain except the fabric read data uses valid and ready.

* A transfer takes place at each rising edge of ``clk`` at which valid and ready are both high.
* The engine drives every output from a flop, and no input reaches an output through logic.
  A partner's ready may therefore depend on the engine's valid in the same cycle.
* Once the engine raises a valid, it keeps it high, and keeps the payload unchanged, until the
  transfer.
* The engine takes an input payload only at its transfer edge. A partner may lower its valid
  without a transfer, and the engine does nothing with it.
* A ready that the engine receives (``fab_req_ready``, ``st_ready``, ``cpl_ready``, ``walk_req_ready``)
  may rise and fall in any cycle.
* On ``fab_req_*``, ``walk_req_*`` and ``cpl_*`` the engine raises valid only from an empty
  output register, so valid is low for at least one cycle after each transfer, and these ports
  carry at most one transfer every two cycles. ``st_*`` can transfer in every cycle.
* A ready that the engine drives may fall without a transfer (``op_ready`` falls for a purge).
* A payload output has no meaning while its valid is low.
* The fabric read data has a valid and no ready. The engine takes every beat that the fabric
  presents, in any cycle, and never loses one.

Addresses and bytes
~~~~~~~~~~~~~~~~~~~

Pages are 4 KB. The VPN of a virtual address is ``va[63:12]``, and the real address is the
36-bit frame followed by ``va[11:0]``. An operand touches its first page and, when
``va[11:0] + len > 4096``, the next one (``va + 4096`` with the page offset cleared, wrapping at
2^64). Operation addresses wrap at 2^64 as well.

Byte lanes are little-endian. Byte k of a 32-byte beat is ``data[8k+7:8k]`` with mask bit k, at
real address ``{beat address, k}``. The beats of a 256-byte line are numbered 0 (line + 0x00) to
7 (line + 0xE0).


Ports
-----

Every budget is an external delay against the mean clock arrival at the block's registers, in
``func``. In ``shift`` every port has 4.0 ns against the 10 ns clocks. ``rst_n`` is asynchronous
and has no budget.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 49 12

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous
     - none
   * - ``op_valid``
     - in
     - 1
     - an operation is offered
     - 450 ps
   * - ``op_ready``
     - out
     - 1
     - the engine can take an operation
     - 450 ps
   * - ``op_tag[5:0]``
     - in
     - 6
     - returned in ``cpl_tag``, not checked
     - 450 ps
   * - ``op_src_addr[63:0]``
     - in
     - 64
     - source virtual address
     - 450 ps
   * - ``op_dst_addr[63:0]``
     - in
     - 64
     - destination virtual address
     - 450 ps
   * - ``op_len[12:0]``
     - in
     - 13
     - length in bytes, 0 to 4096
     - 450 ps
   * - ``op_src_space[15:0]``
     - in
     - 16
     - source space ID
     - 450 ps
   * - ``op_dst_space[15:0]``
     - in
     - 16
     - destination space ID
     - 450 ps
   * - ``op_src_key[3:0]``
     - in
     - 4
     - source access key
     - 450 ps
   * - ``op_dst_key[3:0]``
     - in
     - 4
     - destination access key
     - 450 ps
   * - ``cpl_valid``
     - out
     - 1
     - a completion is offered
     - 450 ps
   * - ``cpl_ready``
     - in
     - 1
     - the core takes the completion
     - 450 ps
   * - ``cpl_tag[5:0]``
     - out
     - 6
     - the operation's tag
     - 450 ps
   * - ``cpl_status[3:0]``
     - out
     - 4
     - status code (Completions)
     - 450 ps
   * - ``cpl_src_addr[63:0]``
     - out
     - 64
     - source address plus b
     - 450 ps
   * - ``cpl_dst_addr[63:0]``
     - out
     - 64
     - destination address plus b
     - 450 ps
   * - ``cpl_len[12:0]``
     - out
     - 13
     - length minus b
     - 450 ps
   * - ``walk_req_valid``
     - out
     - 1
     - a walk is requested
     - 450 ps
   * - ``walk_req_ready``
     - in
     - 1
     - the walker takes the request
     - 450 ps
   * - ``walk_req_side``
     - out
     - 1
     - 0 for the source unit, 1 for the destination unit
     - 450 ps
   * - ``walk_req_space[15:0]``
     - out
     - 16
     - space ID of the page
     - 450 ps
   * - ``walk_req_vpn[51:0]``
     - out
     - 52
     - VPN of the page
     - 450 ps
   * - ``walk_rsp_valid``
     - in
     - 1
     - a walk response is offered
     - 450 ps
   * - ``walk_rsp_ready``
     - out
     - 1
     - the engine takes the response, 1 whenever the ``clk`` domain is out of reset
     - 450 ps
   * - ``walk_rsp_side``
     - in
     - 1
     - side of the request answered
     - 450 ps
   * - ``walk_rsp_fault``
     - in
     - 1
     - the page has no translation
     - 450 ps
   * - ``walk_rsp_frame[35:0]``
     - in
     - 36
     - real frame
     - 450 ps
   * - ``walk_rsp_key[3:0]``
     - in
     - 4
     - storage key of the frame
     - 450 ps
   * - ``walk_rsp_fp``
     - in
     - 1
     - fetch-protect bit of the frame
     - 450 ps

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 49 12

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``fab_req_valid``
     - out
     - 1
     - a line fetch is requested
     - 500 ps
   * - ``fab_req_ready``
     - in
     - 1
     - the fabric takes the request
     - 500 ps
   * - ``fab_req_id[4:0]``
     - out
     - 5
     - line slot, returned with each beat
     - 500 ps
   * - ``fab_req_addr[47:8]``
     - out
     - 40
     - real line address
     - 500 ps
   * - ``fab_rd_valid``
     - in
     - 1
     - a beat is presented
     - 550 ps
   * - ``fab_rd_id[4:0]``
     - in
     - 5
     - slot of the line the beat belongs to
     - 550 ps
   * - ``fab_rd_data[255:0]``
     - in
     - 256
     - beat data
     - 550 ps

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 49 12

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``st_valid``
     - out
     - 1
     - a store beat is offered
     - 550 ps
   * - ``st_ready``
     - in
     - 1
     - the store path takes the beat
     - 550 ps
   * - ``st_addr[47:5]``
     - out
     - 43
     - real beat address
     - 550 ps
   * - ``st_data[255:0]``
     - out
     - 256
     - beat data, meaningful in the masked bytes only
     - 550 ps
   * - ``st_mask[31:0]``
     - out
     - 32
     - bytes to write
     - 550 ps

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 49 12

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 250 MHz or slower (4.0 ns or longer), asynchronous to ``clk``
     - clock
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, released synchronously to ``hclk``
     - 1.6 ns
   * - ``hsel``
     - in
     - 1
     - slave select
     - 1.6 ns
   * - ``haddr[11:0]``
     - in
     - 12
     - byte address, ``haddr[11:2]`` selects the register
     - 1.6 ns
   * - ``htrans[1:0]``
     - in
     - 2
     - transfer type
     - 1.6 ns
   * - ``hwrite``
     - in
     - 1
     - write when high
     - 1.6 ns
   * - ``hsize[2:0]``
     - in
     - 3
     - transfer size, only word (3'b010) is served
     - 1.6 ns
   * - ``hwdata[31:0]``
     - in
     - 32
     - write data
     - 1.6 ns
   * - ``hready``
     - in
     - 1
     - previous transfer on the bus has ended
     - 1.6 ns
   * - ``hreadyout``
     - out
     - 1
     - this slave's transfer ends in this cycle
     - 1.6 ns
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
     - 1.6 ns
   * - ``hrdata[31:0]``
     - out
     - 32
     - read data
     - 1.6 ns
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in ``func``
     - 450 ps
   * - ``scan_in[16:0]``
     - in
     - 17
     - chain inputs, chain 16 on ``hclk``
     - 450 ps
   * - ``scan_out[16:0]``
     - out
     - 17
     - chain outputs, not meaningful in ``func``
     - 450 ps

The block has 1,225 pins. ``scan_out`` is tied to 0 in the RTL and is driven by the chains once
they are stitched, so the testbench does not check it.


Operations
----------

The core offers an operation on ``op_*``. ``op_ready`` is registered from the next-state count of
free queue entries. It is low while the ``clk`` domain is in reset, during the cache sweep after
reset, from a PURGE until ``purge_done`` is set, and while every entry is taken. The issue and
beat latencies and the rates are given in Hulun-XMV specification, Verification runs.

For an accepted operation the ports show exactly the following.

* One fetch request for each 256-byte source line that holds source bytes 0 to b-1, in order
  of offset, with ``fab_req_addr`` the real line address. Lines are counted per source page, so a
  real line that both source pages reach is fetched for each.
* One store beat for each 32-byte destination beat that holds destination bytes 0 to b-1, in
  order of offset, with ``st_addr`` the real beat address and ``st_mask`` set for exactly those
  bytes. A beat that holds none of them is not sent.
* One completion, with the fields given under Completions.
* Walker requests for pages it touches that miss, possibly none. The number is not fixed
  (Where requests meet).

A nullified operation and an operation not executed (status 8) fetch and store nothing. An
operation with length 0 makes no lookup, no walk and no access, and completes with status 0.


Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - ``cpl_tag``
     - ``op_tag`` of the operation
   * - ``cpl_status``
     - status code below
   * - ``cpl_src_addr``
     - ``op_src_addr + b``, wrapping at 2^64
   * - ``cpl_dst_addr``
     - ``op_dst_addr + b``, wrapping at 2^64
   * - ``cpl_len``
     - ``op_len - b``

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Code
     - Meaning
     - b
   * - 4'h0
     - done, every byte stored
     - length (``cpl_len`` is 0)
   * - 4'h1
     - source translation exception
     - entry offset of the page
   * - 4'h2
     - source protection exception
     - entry offset of the page
   * - 4'h3
     - destination translation exception
     - entry offset of the page
   * - 4'h4
     - destination protection exception
     - entry offset of the page
   * - 4'h5
     - length error (``op_len`` above 4096), nullified
     - 0
   * - 4'h8
     - not executed, because an older operation took an exception and RESUME has not yet
       taken effect
     - 0

Other codes are not used. A status of 1 to 5 puts the engine in the halted state, and every
younger operation completes with status 8 until RESUME takes effect. That includes operations
with length 0 or above 4096. Completions leave in operation order, each at a later edge than
the acceptance of its operation's last store beat. The completion unit holds four records
besides the output register. While ``cpl_ready`` is low, finished operations wait there, up to
five with the output register, and the last store beats of later operations wait at the store
port. Nothing is lost.


Exceptions
----------

Every page that an operand touches has an entry offset, the byte offset in the operation at
which the operand enters it. The first page is entered at 0 and the second at
``4096 - va[11:0]``. A page takes a translation exception when the walker answers it with
``walk_rsp_fault`` high, and otherwise a protection exception when its key rule fails. With the
operand key K and the page's storage key S and fetch-protect bit FP, a page passes as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operand
     - The page passes when
   * - source
     - K is 0, or K equals S, or FP is 0
   * - destination
     - K is 0, or K equals S

Among the pages that take an exception, the one with the lowest entry offset wins, then a
source page before a destination page, then translation before protection. The winner's entry
offset is b, and the winner gives the status code. Without an exception b is the length. A length
above 4096 ranks before every page exception, with b = 0. The result depends only on the
operation and the translations that it uses, not on when they arrive. A page entered above b may
or may not be looked up and walked.

For example, a 512-byte move whose source starts at page offset 0xF80 enters its second source
page at offset 0x80. If the walker answers that page with a fault and no other page fails, the
first 128 bytes are stored, and the completion carries status 1, both addresses plus 0x80 and a
length of 384.


Translation caches
------------------

Each translation unit caches pages in 256 sets of two ways, the source unit for source operands
and the destination unit for destination operands. A page of space ID s and VPN v belongs to set
``v[7:0] ^ s[7:0]`` of its unit, and a lookup hits when that set holds a valid entry with the same
space ID and VPN. Each unit looks up the first page of its operand and then, if the operand
enters it, the second page, subject to the rule for pages above b under Exceptions. An operation
with length 0 or above 4096 makes no lookup, and neither does an operation accepted while
halted.

A page that the operand touches and that misses is walked. A response without a fault is written
into the least recently used way of the set, and the operation is looked up again, so that it
hits. A hit or a refill makes its way the most recently used. A lookup for an operation that
completes with status 8, or one that a miss of an older operation cancels, may also count as a
use. The sweep after reset and the PURGE sweep leave every way invalid, and a refill takes an
invalid way of its set while there is one.

A fault response is not written. The next operation that touches the page therefore misses and
walks it again, and it uses a mapping added since then without PURGE.


Walker port
-----------

A request names a unit (``walk_req_side``), a space ID and a VPN. The engine has at most one
request in flight per side, from the request's transfer to the transfer of the response with
the same side, so the walker sees at most two outstanding requests. When both sides have a
request to send, the source side goes first. The walker answers each request once, after any
delay, on ``walk_rsp_*`` with the side of the request. The two sides may be answered in either
order. A response with ``walk_rsp_fault`` high has no translation, and its frame, key and
fetch-protect bit are ignored. A fault is not cached. Any other response is cached.

The engine requests a walk only for a page that an operation touches, after that operation has
been accepted and before its completion has been accepted. An operation that completes with
status 8 makes no walk request.


Fabric
------

The engine sends fetch requests in operation order. ``fab_req_id`` is the line slot. Slots are
used as a ring, so the first request after reset carries id 0 and each further request the next
id modulo 32. The engine never has more than 32 requests outstanding, and reuses an id only
after all eight beats of its previous line have arrived.

The fabric returns eight beats for each accepted request, tagged with its id, in address order
(beat 0 first), at most one beat per cycle. Gaps between beats are allowed, and the beats of
different lines may interleave beat by beat. Lines may be returned in any order and after any
delay. Data returned for a request includes every store beat that the store path accepted at an
earlier edge than the request's transfer. The fetch is never presented while an older operation
still has a store beat to that line that has not been accepted.


Store port
----------

Store beats leave in operation order, and within an operation in order of offset. The masked
byte at destination offset o carries the source byte at offset o as memory held it after every
older operation's stores, except where the operation's own operands overlap. ``st_ready`` may be
low for any time, and the engine then holds its beats and, once its buffers are full, stops
taking operations.


AHB-Lite slave
--------------

A transfer starts at an ``hclk`` edge at which ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ
or SEQ). Its address phase has no wait state. In the data phase the slave drives ``hreadyout``
low while the request crosses to the ``clk`` domain and back, and then ends the transfer with
``hreadyout`` high. An OKAY read returns ``hrdata`` in that last cycle. With the ``clk`` domain
running, a data phase ends within 16 ``hclk`` cycles. An IDLE or BUSY transfer gets OKAY with no
wait state and no access. ``haddr[1:0]`` is ignored. While no transfer to the slave is in its
data phase, ``hreadyout`` is 1 and ``hresp`` is OKAY.

The slave answers with the two-cycle ERROR response (``hresp`` 1 with ``hreadyout`` 0, then
``hresp`` 1 with ``hreadyout`` 1), possibly after wait states, and makes no access, when

* ``hsize`` is not word (3'b010), or
* the slave sees the ``clk`` domain in reset (Resets).

``hrdata`` is meaningful only in the last cycle of an OKAY read.


Registers
---------

Registers are 32-bit words in the ``clk`` domain, reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x584D5604
     - block code and layout revision, a constant of the layout, below
   * - 0x004
     - CONFIG
     - RO
     - 0x00042008
     - sizes, below (the reset value is for ``QUEUE_DEPTH`` 8)
   * - 0x008
     - STATUS
     - RO
     - 0x00000021
     - engine state, below (0x00000020 once the sweep after reset ends)
   * - 0x00C
     - CONTROL
     - WO
     - reads 0
     - write 1 to act, below
   * - 0x010
     - OPS_DONE
     - RO
     - 0
     - completions accepted at ``cpl_*``
   * - 0x014
     - BEATS
     - RO
     - 0
     - store beats accepted at ``st_*``
   * - 0x018
     - EXCEPTIONS
     - RO
     - 0
     - completions accepted with status 1 to 5
   * - 0x01C
     - WALKS
     - RO
     - 0
     - walker requests accepted
   * - 0x020
     - LINES
     - RO
     - 0
     - fetch requests accepted
   * - 0x024
     - SCRATCH
     - RW
     - 0
     - free for software

The counters are 32 bits and wrap. Every other offset reads 0 and ignores writes, with OKAY.
Writes to read-only registers are ignored, with OKAY.

.. list-table:: ID
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Value
   * - [7:0]
     - revision
     - layout revision, below
   * - [31:8]
     - block_code
     - 0x584D56, the block code ``XMV`` in ASCII

.. list-table:: Layout revisions
   :header-rows: 1
   :widths: 12 28 60

   * - Revision
     - Release
     - ID
   * - 0x01
     - release 1.0
     - 0x584D5601
   * - 0x02
     - revision 2, release 1.1
     - 0x584D5602
   * - 0x03
     - revision 3, not released
     - 0x584D5603
   * - 0x04
     - revision 4, release 1.2
     - 0x584D5604

This document describes revision 4. Software and test tell the layouts apart by the revision
field. The first three differ from revision 4 only in the reset crossing of the AHB-Lite slave.
In them a reset of the ``clk`` domain alone that no ``hclk`` edge samples leaves a transfer in its
data phase waiting until ``hresetn``, and a write that the slave answers with ERROR just after
``rst_n`` falls may be made after the reset (Resets).

.. list-table:: CONFIG
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Value
   * - [3:0]
     - queue_depth
     - ``QUEUE_DEPTH`` (4 to 12, so 12 reads 4'hC)
   * - [15:8]
     - line_slots
     - 32
   * - [23:16]
     - completion_records
     - 4
   * - other
     -
     - 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - sweep_busy
     - a cache sweep runs (after reset, or for a purge)
   * - [1]
     - halted
     - an operation took an exception and RESUME has not yet taken effect
   * - [2]
     - resume_pending
     - RESUME was written while halted and waits for the engine to empty
   * - [3]
     - purge_busy
     - a purge is under way
   * - [4]
     - purge_done
     - the last purge has ended, cleared by the next PURGE and by reset
   * - [5]
     - idle
     - the engine holds no operation
   * - [11:8]
     - queue_count
     - queue entries in use
   * - other
     -
     - 0

The engine holds no operation when every accepted operation's completion has been accepted at
``cpl_*``.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 12 24 64

   * - Bit
     - Action
     - Effect of writing 1
   * - [0]
     - PURGE
     - Ignored while ``purge_busy`` is 1. Otherwise ``purge_busy`` is set, ``purge_done`` cleared and
       ``op_ready`` lowered. Once every accepted operation has had its last store beat accepted,
       both translation caches are swept invalid in 256 cycles. Then ``purge_done`` is set,
       ``purge_busy`` cleared and ``op_ready`` released. ``op_ready`` rises no earlier than 256
       cycles after the write and after the acceptance of every older last store beat, and no
       later than 264 cycles after the end of the write's data phase, that acceptance and the
       presentation of every older completion.
   * - [1]
     - RESUME
     - No effect unless halted. While halted, ``resume_pending`` is set. At the first ``clk`` edge at
       which the engine holds no operation and accepts none, ``halted`` and ``resume_pending`` are
       cleared. The engine still holds an operation at the edge at which its last completion is
       accepted.
   * - [2]
     - CLEAR_COUNTERS
     - The five counters become 0. An event in the same ``clk`` cycle is not counted.

Bits written 0 have no effect, and bits written together act as if written alone. A read of a
register returns its value in one ``clk`` cycle during the transfer. A write that ends with OKAY
is made at one ``clk`` edge during its transfer, so every later transfer sees its result. A
counter or STATUS field shows a port event at most three ``clk`` cycles after it.

``op_ready`` is already low when the data phase of a PURGE write ends, unless the write was
ignored because a purge was under way, which has ended meanwhile. Every operation accepted
after that data phase has ended therefore uses translations that the walker gives after the
sweep. A PURGE written during the sweep after reset waits for that sweep and then runs its own.


Resets
------

Each domain has its own reset, and either may be asserted alone, or both in any overlap, in
mid-traffic.

rst_n
~~~~~

``rst_n`` may change at any time. Let edge r be the first ``clk`` edge at which it is sampled low.
Every ``clk`` flop takes its reset value at edge r+2, so from edge r+3 until the domain leaves
reset a partner sees every valid and ready output of the ``clk`` domain at 0. The domain runs
again from the third ``clk`` edge at which ``rst_n`` is sampled high. ``rst_n`` must stay low for at
least 4 ``clk`` cycles with ``clk`` running. The fabric, walker, store path and the core's
operation and completion ports are reset with ``rst_n``, so no response to a request from before
the reset arrives after it. A transfer at an edge at which ``rst_n`` is low leaves no effect once
the domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While the ``clk`` domain is in reset
     - After it leaves reset
   * - ``op_*``
     - ``op_ready`` 0, ``op_valid`` ignored. Accepted operations are dropped.
     - ``op_ready`` stays 0 for the 256-cycle sweep and rises between 256 and 264 cycles after
       ``rst_n`` is first sampled high.
   * - ``cpl_*``
     - ``cpl_valid`` 0 and ``cpl_status`` 0. Completions not yet accepted are dropped.
     - The first completion belongs to the first operation accepted after reset.
   * - ``walk_req_*``
     - ``walk_req_valid`` 0.
     - Requests start with the first miss.
   * - ``walk_rsp_*``
     - ``walk_rsp_ready`` 0, responses ignored.
     - ``walk_rsp_ready`` 1.
   * - ``fab_req_*``
     - ``fab_req_valid`` 0.
     - The first request carries id 0.
   * - ``fab_rd_*``
     - Beats ignored.
     - Only beats of requests made after the reset may arrive.
   * - ``st_*``
     - ``st_valid`` 0. Beats not yet accepted are dropped.
     - Beats start with the first operation after reset.
   * - AHB-Lite
     - Every transfer gets ERROR once the slave sees the domain in reset, which it does within 5
       ``hclk`` cycles of ``rst_n`` falling. A transfer already waiting for the ``clk`` domain then
       ends within 2 ``hclk`` cycles, with ERROR, unless its access was made before, in which case
       it ends with OKAY.
     - Transfers get ERROR until the slave sees the domain out of reset, and the normal response
       from then on. The change happens once, within 9 ``hclk`` cycles of ``rst_n`` rising.
   * - registers
     - Reset values. The halted state and any purge are cleared.
     - STATUS shows the sweep (0x00000021) until it ends.

A write that ends with ERROR has no effect once the ``clk`` domain has been reset, because the
reset clears every register.

The slave sees every reset of the ``clk`` domain, however short, at any phase of the two clocks:
the domain holds its report of the reset until the slave has answered it, and keeps its half of
the register handshake in reset until then (Hulun-XMV specification, Resets). The figures in the
table count ``hclk`` cycles with ``hresetn`` high, from ``hresetn`` rising where that comes later
than the ``rst_n`` edge. If ``rst_n`` falls before the slave sees the domain leave the previous
reset, or within 4 ``hclk`` cycles after, both figures grow by up to 5 ``hclk`` cycles. If ``hclk``
is stopped, the slave sees the reset and its end once ``hclk`` runs again.

hresetn
~~~~~~~

``hresetn`` may fall at any time and rises just after an ``hclk`` edge. The ``clk`` domain is not
affected by it. Operations, walks, fetches, stores and completions go on, and register contents
and counters are kept.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While ``hresetn`` is low
     - After it rises
   * - AHB-Lite
     - From the first ``hclk`` edge at which ``hresetn`` is low, ``hreadyout`` is 1, ``hresp`` OKAY and
       ``hrdata`` 0. The transfer under way is abandoned.
     - A transfer whose address phase is at the first ``hclk`` edge at which ``hresetn`` is high is
       taken, and served like any other.
   * - registers
     - Kept. A write abandoned by the reset is made once or not at all, with its own address and
       data, and never to another register. If it is made, it is made before the first transfer
       after the reset.
     - Kept. A write that ended with OKAY is never lost or repeated.
   * - ``clk`` ports
     - Unaffected.
     - Unaffected.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Fetch of a line by a younger operation while an older operation stores to it
     - The fetch is presented only after the older operation's last store beat to the line has
       been accepted, and its data includes those stores.
   * - Store to a line by a younger operation that an older operation fetches
     - The older fetch is accepted first, because the younger operation's first store follows the
       older operation's last store, and that needs all of its fetched data.
   * - One operation's own fetches and stores on one line (overlapping operands)
     - Destination bytes whose source byte is a real byte that the operation stores at a lower
       offset are unpredictable. Every other byte holds its source byte's value from before the
       operation.
   * - Two operations reading one source line
     - The line is fetched once for each operation, into different slots.
   * - Two operations storing to one byte
     - The stores are sent in operation order, so the byte keeps the younger operation's value.
   * - Two destination pages of one operation on one frame
     - The beats are sent in order of offset, so a byte stored twice keeps the value stored at the
       higher offset.
   * - Both translation units missing at once
     - The source walk request goes first, the destination request once the source request is
       accepted. The exception and b do not depend on the order of the responses.
   * - Two operations missing on one page of one unit
     - One or two walk requests for the page. Each operation uses a translation that the walker
       gave for it.
   * - A lookup and a refill of one set
     - They do not meet. No lookup is made while a walk is in flight, so every lookup after the
       walk response sees the refill.
   * - A sweep (after reset or for PURGE) against lookups and refills
     - They never meet. No operation is in the queue and no walk is in flight while a sweep runs,
       and ``op_ready`` is low.
   * - A mapping, key or fetch-protect bit changed without PURGE
     - Operations may use the old or the new value.
   * - PURGE while ``purge_busy`` is 1
     - Ignored. The purge under way ends as usual.
   * - PURGE while halted
     - The purge runs. The operations still in the queue, the younger ones with status 8, leave
       it before the sweep starts. Their completions may still wait at ``cpl_*`` while it runs.
   * - RESUME while operations are in flight
     - ``resume_pending`` is set. The operations in flight, and any accepted before the halt ends,
       complete with status 8. The halt ends as given for RESUME under Registers, and every
       operation accepted after that edge is executed.
   * - RESUME while not halted
     - No effect.
   * - An exception while younger operations are queued
     - Every younger operation completes with status 8, in order, without fetching or storing.
   * - CLEAR_COUNTERS in the cycle of a counted event
     - The event is not counted.
   * - A counter read while it counts
     - The value of one ``clk`` cycle during the transfer.
   * - A register write while operations run
     - Only CONTROL acts on the engine, as given under Registers. A write to any other register
       leaves operations, walks, fetches and stores unchanged.
   * - AHB-Lite transfer while the ``clk`` domain is in reset
     - ERROR, no access (Resets).
   * - ``rst_n`` during an AHB-Lite write
     - OKAY if the write was made before the reset, otherwise ERROR. The reset then clears the
       register either way.
   * - ``hresetn`` during an AHB-Lite write
     - The write is made once or not at all, to its own register with its own data.
   * - Two operations with one tag
     - Allowed. Tags are not checked, and completions keep operation order.
   * - Beats of several lines arriving on one bank
     - No beat is lost. Only read cycles are spent.
   * - ``cpl_ready`` held low
     - Completions wait in order, then store beats and operations stop. Nothing is lost or
       reordered.
