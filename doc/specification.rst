Hulun-XMV specification
=======================

Hulun-XMV is the move engine that each of the chip's eight processor cores carries. It
executes cross-space keyed moves. An operation names a source and a destination, each a
64-bit virtual address with its own 16-bit space ID and 4-bit access key, and a length of
0 to 4096 bytes. The engine translates both operands, checks their storage keys, fetches
the source in 256-byte lines from the cache fabric into a line buffer, rotates and merges
the bytes into masked 32-byte destination beats, and sends them to the store port. Every
operation is reported on the completion port, in the order in which it was accepted.

The block is one flat level, ``xmv``, on ASAP7, closed at 1.0 GHz with about 48,000 cells
and 20 SRAM macros. The memory release withdrew the 64x256 macro on which the line buffer's
four banks were built, so the buffer is rebanked on sixteen ``fakeram7_128x64`` macros at the
same capacity, beat rate and latency.

What the ports and registers show is specified in Hulun-XMV interface.


Function
--------

Operations arrive on the north edge over valid/ready into a queue of ``QUEUE_DEPTH`` entries
(8 by default, 4 to 12 accepted). Pages are 4 KB. An operand touches its first page, and a
second page when its page offset plus the length exceeds 4096. A real address is 48 bits,
the 36-bit frame followed by the 12-bit page offset.

Two translation units, one per operand, look up both operands in the same cycle. Each unit
is a 2-way, 256-set cache with one ``fakeram_256x128`` per way, indexed by
``va[19:12] ^ space[7:0]`` and tagged with the space ID and ``va[63:20]``. Every operation
takes two lookup cycles, page 0 and then page 1, whether or not its operands cross a page.

A miss blocks in operation order. It squashes every younger lookup, and its unit asks the
core's table walker for the page (the source first when both units miss). No lookup is issued
while a walk is in flight. Once the walks are done, the operation is looked up again from
page 0. A walker answer that is not a fault is written into the cache. A fault answer is not
written. The unit holds it as a flag beside the refill tag, and the replayed lookup of that
page takes it as a translation exception. A miss is dropped, and no walk starts, when an older
operation or page 0 of the same operation has already taken an exception.

The key checker applies the storage-key rules to every page an operation touches, and the
fault priority unit picks at most one exception per operation and the byte offset at which
it takes effect. The fetch unit requests the source lines into slots of the line buffer,
the byte crossbar rotates a 64-byte source window into each destination beat, and the merger
masks the partial first and last beats. The store port sends the beats in order, and the
completion unit reports each operation after its last beat has been accepted.

Registers sit behind a 32-bit AHB-Lite slave on its own clock, ``hclk``. They hold an ID,
the configuration, status, the PURGE, RESUME and CLEAR_COUNTERS controls, five event
counters and a scratch word.

As an example, take a 512-byte move whose source starts at page offset 0xF80 and whose
destination starts at page offset 0x100, with both translations cached. The source touches
two pages, the second entered at operation offset 0x80. The destination stays in one page.
The engine fetches three source lines (0xF00, the next page's 0x000 and 0x100), sends sixteen
full store beats, and completes with status 0 and a remaining length of 0.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``xmv_op_queue``
     - ``QUEUE_DEPTH`` entries, the sizing parameter in ``xmv_pkg``. Holds each operation from
       acceptance until its completion record is written, with its frames, line ranges,
       boundary and status. Issues the lookups in order and replays them after a miss, hands
       descriptors to the datapath, and keeps the engine state (sweep, purge, halt and
       resume). ``op_ready`` is registered from the next-state free count.
   * - ``xmv_xlate`` (two)
     - Cache of two ``fakeram_256x128`` ways, tag compare, LRU bits in flops, the refill
       register with its fault flag, the walk request and the invalidate sweep.
   * - ``xmv_walk_port``
     - One walker request in flight per unit. Source before destination when both have a
       request to send.
   * - ``xmv_key_check``
     - Storage-key rules for each operand page.
   * - ``xmv_fault_priority``
     - Picks the one exception of an operation and its boundary offset.
   * - ``xmv_fetch``
     - Line slot allocation (32 slots of 256 bytes, in operation order), request issue through
       a one-entry skid and the ``fab_req_*`` register, and the line hold.
   * - ``xmv_line_buffer``
     - Sixteen ``fakeram7_128x64``, per-slot beat counts, bank scheduling, the three-entry
       fabric write skid, per-beat written flags, slot release and the 64-byte window register.
   * - ``xmv_byte_xbar``
     - 32-by-32 byte crossbar in two stages that rotates a 64-byte source window into one
       destination beat.
   * - ``xmv_merger``
     - Byte mask of each store beat from its first and last byte, so that a partial first or
       last beat, and the last beat of an operation cut at b, store only their own bytes.
   * - ``xmv_store_port``
     - Destination beat sequencer (source beats to read, rotate amount, byte range and store
       address), read credits, the six-entry output skid, the ``st_*`` register, and the lines
       of store beats not yet accepted.
   * - ``xmv_completion``
     - Four completion records and the output register. An operation's last beat waits until a
       record is free.
   * - ``xmv_ahb_slave``, ``xmv_regs``
     - AHB-Lite slave (``hclk``) and the register file and counters (``clk``), joined by a
       four-phase request and acknowledge handshake.
   * - wrappers
     - ``xmv_sram_256x128``, ``xmv_sram_128x64``, ``xmv_clock_gate`` (ICG with its test enable on
       ``scan_en``), ``xmv_sync`` and ``xmv_reset_sync``.


Pipelines
---------

Cycle numbers count rising edges of ``clk``, and cycle n names the register that is loaded at
edge n. An output register loaded at edge n is seen by a partner at edge n+1. The latencies
that the testbench measures count from the edge at which one event is sampled at the pins to
the edge at which the other is sampled.

Every port is registered next to its pin, and no input reaches an output through logic.
The output registers of ``fab_req_*``, ``walk_req_*`` and ``cpl_*`` load only while they are
empty, so each of their ready pins (``fab_req_ready``, ``walk_req_ready``, ``cpl_ready``) only
clears the register's valid flop and feeds the event flop of its counter. The cost is at most
one transfer every two cycles on these ports, which never limits the rates given here (a
line request every 8 cycles, one completion per operation, and at most one walk in flight
per unit). A one-entry skid in front of the ``fab_req_*`` register keeps the next request
ready meanwhile.

On the store port, the next value of each ``st_*`` data bit is formed twice ahead of
``st_ready``, once for a beat taken and once for a beat held, and ``st_ready`` only selects
between the two. It also drives the load enable of the valid state and one gate into the
acceptance flop. Every merged beat is written into the output skid, and the skid's pointers
and valid flags catch up a cycle later from the registered acceptance, so nothing behind the
``st_*`` register waits on the pin.

The store port issues a line buffer read only when it holds a credit for a place in the
``st_*`` register or the six-entry output skid. A credit returns in the cycle after the
registered acceptance. The loop from a read to the reuse of its credit is therefore 7 cycles,
and the 7 places (``HOLD_BEATS``) let the beats stream at one per cycle while ``st_ready`` is
high.

Issue path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Cycle
     - Work
     - Unit
   * - 0
     - The operation is captured at the north pins (the ``op_valid`` and ``op_ready`` handshake).
     - ``xmv_op_queue``
   * - 1
     - The first page of both operands reads the four translation macros at index
       ``va[19:12] ^ space[7:0]``.
     - ``xmv_xlate``
   * - 2
     - The 512 bits read are registered below the macros.
     - ``xmv_xlate``
   * - 3
     - The tags (``space``, ``va[63:20]``) are compared in both ways of both units.
     - ``xmv_xlate``
   * - 4
     - The key rules are applied to each operand page.
     - ``xmv_key_check``
   * - 5
     - The priority decision gives the exception, if any, and the boundary offset.
     - ``xmv_fault_priority``
   * - 6
     - The first fetch request is formed and its line slot allocated. An operation that makes
       no access writes its completion record instead.
     - ``xmv_fetch``, ``xmv_completion``
   * - 7
     - The request is at ``fab_req_*`` (or the completion at ``cpl_*``).
     - port registers

The fabric samples the request at edge 8, so an operation that hits on both sides issues its
first fetch, or reports its exception, within the 8 cycles that the requirements allow
(``issue_latency_cycles`` came out at 8 in ``test=workload``). The fetch unit takes the page-0
decision at the same edge as the queue entry (cycle 5), so the request is formed in cycle 6.

Page 1 of both operands goes through the same stages one cycle behind page 0. Line 0 of the
source, which holds byte 0, is requested as soon as page 0 of both operands has passed,
because b is then above 0 whatever page 1 gives. Every other line waits until page 1 has
been decided, so it is requested only once b is known. No line of a page is fetched, and no
byte of a page is stored, before that page has passed its checks.

Beat path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Cycle
     - Work
     - Unit
   * - 0
     - The fabric beat is captured at the west pins.
     - ``xmv_line_buffer``
   * - 1
     - The beat is written into its bank (bank = beat index mod 4), or waits in the write skid.
     - ``xmv_line_buffer``
   * - 2
     - The beat is read, together with its neighbour for the first destination beat of an
       operation. A beat written in cycle 1 can be read here.
     - ``xmv_line_buffer``
   * - 3
     - The window register is loaded. It keeps the previous beat, so it holds a 64-byte window.
     - ``xmv_line_buffer``
   * - 4
     - First crossbar stage (8-byte groups).
     - ``xmv_byte_xbar``
   * - 5
     - Second crossbar stage (single bytes).
     - ``xmv_byte_xbar``
   * - 6
     - Merge and mask, and the store beat is at ``st_*`` (or in the output skid while the
       register is full).
     - ``xmv_merger``, ``xmv_store_port``

Without contention, a store beat is presented 6 cycles after the capture of the last fabric
beat that it needs, and sampled 7 cycles after that beat was sampled. A destination beat that
needs two source beats is 8 cycles behind the earlier one when the fabric sends them in
consecutive cycles. Both are within the 9 cycles that the requirements allow, and
``beat_latency_cycles`` came out at 8 in ``test=workload``.

Because the window register keeps the last beat read, a stream reads one new beat a cycle,
and only the first destination beat of an operation reads two adjacent beats, which lie in
different banks. A fabric beat is written into its bank in the cycle after its capture unless
a read holds the bank or an older beat for the bank waits in the write skid. It then waits in
the skid, which has three entries. A bank that the reads leave free is written from the skid
first, and otherwise from the incoming beat, so up to three beats can leave the skid in one
cycle, one per bank. Reads take priority while the skid has room. Once it holds three beats,
every read waits, so at least one beat leaves in any cycle in which one may arrive, and the
skid never overflows (the assertion ``skid_never_overflows`` in ``xmv_line_buffer`` checks
it). A read sees a beat only once it has been written (the per-beat written flags, with the
beats written in the same cycle forwarded). Beats bunched on one bank, as when the fabric
interleaves lines beat by beat, therefore cost read cycles and never data.


Exceptions
----------

Each page that an operand touches has an entry offset, the byte offset in the operation at
which the operand enters it. The first page is entered at 0 and the second at
``4096 - va[11:0]``. A page has a translation exception when the walker answers with a fault,
and otherwise a protection exception when its key rule fails. With operand key K, storage key
S and fetch-protect bit FP:

* A source page may be fetched when K is 0, or K equals S, or FP is 0.
* A destination page may be stored when K is 0, or K equals S.

The winner among the faulting pages has the lowest entry offset, then source before
destination, then translation before protection. Let b be the winner's offset, or the length
when nothing faults.

* b = 0 nullifies the operation. Nothing is fetched or stored.
* b > 0 stores bytes 0 to b-1, and fetches only the lines that hold source bytes 0 to b-1.
  The completion reports the addresses plus b and the length minus b.
* A length above 4096 is a length error. It ranks before any page exception, needs no lookup,
  and nullifies the operation.
* A length of 0 makes no lookup and no access, and completes with status 0.

A page entered above the winner's offset may or may not have been looked up and walked.

The fault priority unit decides page 0 first. Page 0 ends the operation when the engine is
halted (status 8), on a length error, a length of 0 or an exception at offset 0, and
otherwise passes. The page-1 lookup then ranks the page-1 exceptions by entry offset, which
gives b and the last source and destination lines below it.

For example, a 512-byte move with its source at page offset 0xF80 enters its second source
page at offset 0x80. If that page's walk returns a fault, the first 128 bytes are stored and
the operation completes with status 1, the addresses plus 0x80 and a remaining length of 384.

Halt after an exception
~~~~~~~~~~~~~~~~~~~~~~~

An operation's exception takes effect only when every older operation has completed its
checks without one. The engine then enters the halted state, and every younger operation,
whether already accepted or accepted while halted, completes with status 8 (not executed)
without fetching or storing. Such an operation may already have looked up its pages, but it
starts no walk, and an operation accepted while halted makes no lookup. Operations still
complete in order.

Writing RESUME ends the halt at the first ``clk`` edge at which the engine holds no operation
and accepts none. The engine holds no operation when the queue, the store port and the
completion unit are empty and the last completion has been accepted at ``cpl_*``. The engine
still holds an operation at the edge at which its last completion is accepted. An operation
accepted at an edge at which the engine would otherwise have been empty is still not executed
(status 8), and the halt then ends once its completion has been accepted. Software then
reissues from the failed operation. We stop younger moves because they may depend on the failed
one. If operation A copies X to Y and faults, and operation B copies Z to X, letting B run
would make the reissued A copy Z's data.


Ordering
--------

Fetches and line slots
~~~~~~~~~~~~~~~~~~~~~~

Fetches are issued in operation order, and within an operation in order of offset, one
request for each line that holds source bytes 0 to b-1. Each operation fetches its own lines,
so two operations that read one line fetch it twice. Line slots are used as a
ring of 32, allocated strictly in operation order. An operation gets its first slot only
after every older operation has all the lines it needs allocated, or has been nullified, cut
or not executed. Without this, younger moves could take all 32 slots while an older move waits
on its walk, and neither could finish. The fetch unit never has more lines outstanding than
the buffer has free slots. A slot is free again once all eight beats of its line have arrived
and the beats that its operation needs have been read.

Line 0 of an operation is requested as soon as page 0 has passed, and the other lines once
the operation is decided. The fetch pointer moves past an operation only when it is decided
and every line it needs has been requested. The queue hands an operation's descriptor to the
datapath once the operation is decided and its first slot is allocated.

Line hold
~~~~~~~~~

A fetch of a 256-byte real line waits while an older operation still has store beats for that
line that ``st_ready`` has not accepted. The fetch unit compares the line with the destination
line range of every older operation still in the queue, on each of its pages, and with the line
of every store beat in the ``st_*`` register and the output skid (``HOLD_BEATS``, 7). An
operation leaves the queue at the edge after its last beat is presented at ``st_*``, and from
then on that beat is the only one of its beats not yet accepted. Moves within one page that
touch different lines do not wait for each other.

Decisions are made in operation order, and the fetch pointer moves only past decided
operations. Every operation older than the one being fetched is therefore decided, with its
destination frames and line ranges written, before any of its lines is requested. An older
destination page that is entered but not yet translated cannot occur at that point, so the
hold has no term that matches every line for it. The assertion ``older_destinations_known``
in ``xmv_fetch`` checks this, and ``test=hold`` runs the case with a slow walk of the older
destination page.

Together with the slot order, this means that no operation fetches before every older
operation has passed the checks of all the pages it enters or has taken its exception. A
younger operation that will complete with status 8 therefore never fetches.

Stores and completions
~~~~~~~~~~~~~~~~~~~~~~

Stores leave in operation order, and within an operation in order of offset. The completion
of an operation follows its last accepted store beat, and completions leave in operation
order. Operations that make no access complete in their turn.

Overlap within one operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is stated by operation offset. The byte stored at destination offset o is
unpredictable when the source byte at offset o is a real byte that the same operation stores
at a lower offset. Every other stored byte equals the value its source byte had before the
operation started. A model can copy from a snapshot taken before the operation and leave the
unpredictable bytes unchecked.

Two examples follow.

* A 64-byte move from real 0x1000 to real 0x1010 (destination 16 bytes above the source). The
  source byte at offset 16 is real 0x1010, which the operation stores at offset 0, so
  destination offsets 16 to 63 are unpredictable and offsets 0 to 15 hold the old bytes at
  0x1000 to 0x100F. A move to real 0x0FF0 (destination below the source) is fully defined.
* A 512-byte move with its source at page offset 0xF00, whose second source page maps to the
  destination's frame, with the destination at page offset 0. Source offsets 256 to 511 are
  the real bytes that the operation stores at offsets 0 to 255, so destination offsets 256 to
  511 are unpredictable. Their value would otherwise depend on whether the second source page
  hit (fetched before the stores) or missed (fetched after them).

Between operations
~~~~~~~~~~~~~~~~~~

Fetches and stores of different operations behave as if the operations ran one after another
in order. An older operation's stores reach the fabric before a younger operation fetches the
line (the line hold), and a younger operation's stores start only after the older one's last
store, which needs all of its fetched data.

Translations are cached. After a change of a mapping, a storage key or a fetch-protect bit,
an operation may use the old or the new value until software writes PURGE. PURGE lowers
``op_ready``, waits until every accepted operation has had its last store beat accepted, sweeps
both caches invalid in 256 cycles, and then sets ``purge_done`` and raises ``op_ready`` again.
The sweep never meets a lookup or a refill, because no operation is in the queue while it
runs. A PURGE written while ``purge_busy`` is 1 is ignored. A PURGE written during the sweep
after reset sets ``purge_busy``, waits for that sweep to end and then runs its own. A
translation fault is not cached, and its flag is used up by the replay that follows it, so
mapping a page that faulted needs no purge.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Use
     - Macro
     - Count
     - Organization
   * - translation
     - ``fakeram_256x128``
     - 4
     - 2 units by 2 ways, 256 sets.
   * - line buffer
     - ``fakeram7_128x64``
     - 16
     - 4 banks by 4 lanes of 64 bits. Words 0 to 63 are used.

A translation word holds 102 of its 128 bits, and bits 127 to 102 are written 0.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [101]
     - valid
     - entry holds a translation
   * - [100:85]
     - space
     - space ID
   * - [84:41]
     - tag
     - ``va[63:20]``
   * - [40:5]
     - frame
     - real frame
   * - [4:1]
     - key
     - storage key
   * - [0]
     - fp
     - fetch-protect bit

Replacement is least recently used per set, and a hit or a refill makes its way the most
recent. A translation stays cached at least until another page is refilled into the same set
of the same unit, a purge or a reset. The LRU bits, one per set in flops, have no reset. The
sweep after reset clears them together with the valid bits, before ``op_ready`` rises.

In the line buffer, beat j of slot s lies in bank ``j mod 4`` at word ``{1'b0, s[4:0], j[2]}``,
and lane l of the bank holds bits ``64l+63`` to ``64l`` of the beat. The four lanes of a bank share
address, chip enable and write enable, so a bank moves one 256-bit beat per access, as the
64x256 bank did. Address bit 6 of every macro is tied low.

The rebank keeps the 8 KB of the old buffer (32 slots of eight 32-byte beats) with four banks,
one access per bank per cycle and the same write, read and register stages, so the beat rate
and the beat path are unchanged. 128 words is the shortest single-port 64-bit shape that the
kit lists. The two-port ``fakeregfile_64x64`` is not a single-port SRAM. The technology setup
copies the ASAP7 platform outside the repository without the ``fakeram7_64x256`` views, and the
build fails if any netlist names that macro.

The kit ships a behavioural model of ``fakeram_256x128`` but none of ``fakeram7_128x64``. The
project's model is a plain synchronous single-port RAM. On a rising clock with ``ce_in`` high,
it writes when ``we_in`` is high and otherwise reads into ``rd_out``. ``rd_out`` holds while
``ce_in`` is low and is undefined after a write. The kit's Liberty for both macros is a single
typical model (tt, 25 C) with a clock-to-output of 218 ps, so every slow-corner timing figure
through a macro is an estimate.


Sizes and margins
-----------------

Core area and outline
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Plan (um2)
     - First floorplan (um2)
     - Source
   * - 16 ``fakeram7_128x64`` (16.72 by 21.6 um)
     - 5,778
     - 5,778
     - kit LEF
   * - 4 ``fakeram_256x128`` (16.72 by 84.0 um)
     - 5,618
     - 5,618
     - kit LEF
   * - logic, with scan flops
     - 5,500
     - about 8,100
     - plan estimate, then the core less the macros
   * - total placed
     - 16,900
     - about 19,500
     -
   * - core at 46% utilization
     - 36,700
     - 42,376
     - plan, then ``make floorplan``

The plan took 48,000 cells at about 0.11 um2 (5,280 um2), rounded up. The first synthesis
(``make synth``) counted 48,452 standard cells at ``QUEUE_DEPTH`` 8, of which 12,181 are flops
and 54 are clock gates, besides the 20 macros. That is the planned count, so ``QUEUE_DEPTH``
stays 8. The sign-off limits set the size check's ``cells`` at the planned 48,000, and the check
allows 1.5 times that, 72,000 synthesized cells, which covers the half by which synthesis
settings alone move the count. The planned cell count stays the target, but the planned area
does not.

The first floorplan (``make floorplan``) sizes the core from the synthesized area grown by the
scan flops. It gave a core of 325.620 by 130.140 um at 46.0% utilization and an aspect ratio of
2.50, against the plan's 303 by 121 um. The long axis runs west to east, and the core is 482
rows of 0.27 um. The four withdrawn 64x256 banks covered 6,224 um2, so the rebank saves about
450 um2 of macro area but adds twelve macros, with their halos and channels.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that carries this section. Its last changes came from the
first full pass through clock tree and routing. ``cpl_status`` is reset, because the four-state
reset simulation found it unknown until the first completion. The store port's request, output
and state registers and the line buffer's pending register take their load enables on the D
side, with four clock gates on each line-buffer skid entry, because their gated clocks arrived
about 200 ps ahead of the registers and the enables missed by up to 220 ps. From here on an RTL
change needs a reason from a report, a review or a failing test.

One change has been made since. In the whole sign-off run of R3, ``st_ready`` missed setup at
SS by 49.2 ps on 260 ``st_data`` and ``st_mask`` bits, through three gates that merged it
into one load enable ahead of its 334-load buffer tree. The store port now forms each bit's
next value for both states of ``st_ready`` and lets the pin select between them (Pipelines).
The outline below is unchanged.

The frozen RTL synthesizes to 49,263 standard cells, of which 12,575 are flops and 67 clock
gates, besides the 20 macros (``make synth``). The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 328.914 by 132.840 um, 43,693 um2
   * - core
     - 326.754 by 130.680 um, 42,700 um2, 1.08 um inside the die on every side
   * - aspect ratio (core)
     - 2.50 to 1, long axis west to east
   * - starting utilization
     - 46.2% of the core (cells with scan flops, and macros), 46.6% with the taps

The floorplan script takes the core from ``CORE_WIDTH`` and ``CORE_HEIGHT`` and fails if the
starting utilization moves more than one point from 46%.

Line buffer capacity and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capacity is the old buffer's, 8 KB in 32 slots. A slot is busy from its allocation in
cycle 6 of the issue path to the read of its last beat, about 51 cycles for a line-aligned
stream (one cycle to the pins, 40 of fabric latency, 8 beats, then the write and the read).
At one beat a cycle the fabric delivers one line per 8 cycles, so about 7 slots cover the
latency. The other 25 let fetches run ahead through store stalls and give an unaligned
source the second line it needs.

Four banks are needed for bandwidth rather than capacity. In one cycle a bank makes one
access. A cycle can read two adjacent source beats for the first destination beat of an
operation and write two other beats from the skid or the fabric, which takes four banks. With
bank = beat index mod 4, adjacent beats never share a bank.

Throughput budget
~~~~~~~~~~~~~~~~~

An aligned 256-byte move with both translations hitting, a 40-cycle fabric (first beat
presented 40 cycles after the request is presented) and ``st_ready`` high runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - operation accepted into a queue entry
   * - 7
     - the only line request at ``fab_req_*``, sampled by the fabric at edge 8
   * - 48
     - first beat captured (presented in cycle 47)
   * - 55
     - last beat captured
   * - 61
     - last store beat at ``st_*``, 6 cycles after the capture of its source beat
   * - 62
     - last store beat accepted, the entry released as its completion record is written, and
       ``op_ready`` high from this edge
   * - 63
     - earliest next acceptance into the entry

The entry is held for 62 cycles and takes its next operation at edge 63, one cycle inside the
64 that eight entries allow for one move per 8 cycles. The entry is released at the edge after
the last beat is presented at ``st_*``, whether or not that beat has been accepted. The line of
that beat stays visible to the line hold in the store port, and the completion record waits in
the completion unit until the beat is accepted.

The ``move256_cycles`` figure is measured with at most 8 operations outstanding, counted from
the operation handshake to the acceptance of the last store beat. That is 62 cycles, and the
next operation can be accepted at edge 63, so the limit on outstanding operations leaves one
cycle of slack in every 64. The fabric, at one line per 8 cycles, then sets the figure at 8.0.
The fabric and the store port are busy in every cycle at that rate, so any bubble in either
shows in the figure. ``test=workload`` measured 8.000.

Every fetch returns a whole 256-byte line, and each operation fetches its own lines, so the
fabric's one beat per cycle sets further limits. The stated targets apply to line-aligned
sources, and the table gives the fabric-bound rates for the other cases.

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 14 20

   * - Move
     - Fabric beats
     - Store beats
     - Cycles per move at best
     - Bound by
   * - 256 bytes, line-aligned source, 32-byte-aligned destination
     - 8
     - 8
     - 8
     - fabric, store port and queue together
   * - 256 bytes, source not line-aligned (for example at offset 0x80)
     - 16
     - 8 or 9
     - 16
     - fabric
   * - a line or less, within one source line (for example 32 bytes)
     - 8
     - 1 to 8
     - 8
     - fabric
   * - 256 bytes, line-aligned source, destination not 32-byte aligned
     - 8
     - 9
     - 9
     - store port
   * - long moves, line-aligned source
     - one per beat
     - one per beat
     - one beat per cycle
     - fabric and store port

A 32-byte move holds its entry until its last store beat is presented, 55 cycles when that
beat needs beat 0 of the source line and 62 when it needs beat 7, and the entry takes its next
operation one cycle later. The short-move rate is therefore one per 56 to 63 cycles divided by
``QUEUE_DEPTH`` (14 to 15.8 cycles at 4 entries, 9.3 to 10.5 at 6) until the fabric binds at one
per 8 cycles, which it does at 8 entries for any beat. A 256-byte move reaches the fabric
bound at 8 entries as well.

``test=workload`` measured ``move256_unaligned_cycles`` at 16.000 and ``move32_cycles`` at
8.000, both at the fabric bound. The 32-byte moves of that test take their store beats from
source beat 0 to 7 in turn, so their operations are accepted 9 cycles apart seven times and 1
cycle apart once in every eight. The rate is therefore taken over whole rounds of eight moves.

Port budgets
~~~~~~~~~~~~

Every budget is an external delay against the mean clock arrival at the block's registers,
given per port in Hulun-XMV interface. What is left inside the block is the period less the
budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Period (ps)
     - External (ps)
     - Inside (ps)
   * - ``op_*``, ``cpl_*``, ``walk_*``
     - 1,000
     - 450
     - 520
   * - ``fab_req_*``
     - 1,000
     - 500
     - 470
   * - ``fab_rd_*``, ``st_*``
     - 1,000
     - 550
     - 420
   * - AHB-Lite
     - 4,000
     - 1,600
     - 2,370
   * - every port in ``shift``
     - 10,000
     - 4,000
     - 5,970

Inside 420 to 520 ps there is room for one flop's clock-to-output or setup and the wire to the
pin, and nothing else. For that reason every port is registered next to its pin, and
``fab_req_ready``, ``walk_req_ready`` and ``cpl_ready`` reach only flops. ``st_ready`` goes
one step further, to the final select of each ``st_*`` register bit, and its buffer tree of
about 660 loads has to fit in the 420 ps left inside for ``st_*``. These registers are not
clock gated, because once the tree is built a gate is clocked about 200 ps ahead of the
registers that it gates, and an enable from a pin with 550 ps of input delay cannot meet it.
With a minimum external delay of 0, each input needs a path at least as long as the flop's
hold time plus the 8 ps hold uncertainty, which the hold repair at the fast corner provides.

IR budget
~~~~~~~~~

Static IR drop must stay within 3% per rail at the typical corner, 21 mV at 0.70 V on VDD and
on VSS each. The macros are taken at 2 mW for each 128x64 and 5 mW for each 256x128.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Power (mW)
     - Where
   * - 16 ``fakeram7_128x64``
     - 32
     - west region, about 122 by 130 um
   * - 4 ``fakeram_256x128``
     - 20
     - middle region, against the north edge
   * - logic
     - 20 to 40
     - whole core, plan estimate
   * - total
     - 72 to 92
     - 103 to 131 mA at 0.70 V

The west region carries the densest load, about 2.0 mW per 1,000 um2 from its macros alone. The
full M8 and M9 mesh therefore covers the macros as well as the logic.


Floorplan
---------

The floorplan runs from west to east in the order of the data. The positions below are those of
the first floorplan, whose core is 325.620 by 130.140 um. The floorplan script sizes the core
from the synthesized area, finds every macro by query on its instance name (bank and lane, unit
and way), and places it on the placement grid at these offsets from the west edge, so only the
east region grows or shrinks with the synthesis count.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west, x 0 to about 122
     - The line buffer in four columns of four macros. A column is one 64-bit lane and holds its
       four banks (bank 0 at the south), so each lane's write and read data stay in its own
       channel. Columns 0 and 1, and 2 and 3, face each other across channels of about 20 um
       that hold the lane write registers, the skid and the read multiplexers. The fabric read
       data registers sit in a 9 um strip along the west edge, and the fetch unit with the
       ``fab_req_*`` registers in the strip north of the array.
   * - middle, x about 122 to 221
     - The four translation macros against the north edge, in two facing pairs (source unit,
       then destination unit), with the tag compares and key checks in their channels of about
       12 um. The translation read registers, the first crossbar stage and the walker port sit
       in the strip of about 46 um below the macros.
   * - east, x about 221 to 326
     - North half, under the ``op_*`` and ``cpl_*`` pins: operation queue, fault priority and
       completion unit. South half: second crossbar stage, merger, store skid and output
       registers along the east edge, and the AHB-Lite slave and register file at the east end
       of the south edge.

The placement keeps the store port's 335 registers, those that ``st_ready`` reaches and those
that drive the ``st_*`` outputs, in a fence along the east edge, as tall as the ``st_*`` pins'
span and wide enough for a quarter density (``flow/store_region.tcl``). Without it the placer
let 196 of the 256 ``st_data`` registers follow their data to the west half, and the ``st_ready``
tree then crossed the block and missed setup by 21.9 ps in the first route of R11.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Macros
     - x (um)
     - Orientation
     - Pins face
   * - line buffer column 0 (lane 0)
     - 9 to 26
     - MY
     - east, channel 0-1
   * - line buffer column 1 (lane 1)
     - 46 to 62
     - R0
     - west, channel 0-1
   * - line buffer column 2 (lane 2)
     - 66 to 83
     - MY
     - east, channel 2-3
   * - line buffer column 3 (lane 3)
     - 103 to 120
     - R0
     - west, channel 2-3
   * - source unit way 0
     - 124 to 141
     - MY
     - east, source channel
   * - source unit way 1
     - 153 to 169
     - R0
     - west, source channel
   * - destination unit way 0
     - 173 to 190
     - MY
     - east, destination channel
   * - destination unit way 1
     - 202 to 219
     - R0
     - west, destination channel

The macros of a column stand two rows (0.54 um) apart, because each macro's lowest M4 pin lies
0.048 um above its edge and would break the M4 spacing against an abutting neighbour's
blockage. A column is therefore about 88 um tall and is centred between strips of about 21 um
at the north and south. Facing pairs are 4 um apart back to back, which is two
halos. The translation macros span y 46 to 130, leaving a strip of about 46 um below them. A
20 um channel leaves 16 um of rows between the halos, about 1,380 um2 along a column, so the
roughly 525 um2 of lane write registers, hold buffers and read multiplexers in each channel
fill about 38% of it before the clock tree. Every macro has a 2 um halo. Macros keep
orientation R0 or MY, never a 90-degree rotation, because their signal pins are on M4 at one
side face and their power pins are horizontal M4 straps that the vertical M5 straps must
cross.

Over a macro only M5 to M7 carry signals, and M6 is the one horizontal layer there. The read
buses leave each channel through the strips north and south of the array rather than over
the macros. Write data crosses the columns on M6, most of it over column 0, which all 256 bits
cross. A column offers about 1,350 M6 tracks, and the M6 straps over a column may take at most
a quarter of them, which leaves about 1,010 for the write data and the control that crosses
with it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins, in order
   * - north
     - West to east, over the middle and east regions: ``walk_req_*`` over the source unit, ``clk``
       and ``rst_n`` at the middle of the edge, ``walk_rsp_*`` over the destination unit, then
       ``op_*`` and ``cpl_*`` over the queue and completion unit.
   * - west
     - South to north: ``fab_rd_valid``, ``fab_rd_id`` and ``fab_rd_data`` over the line buffer, so
       the data bits run in lane order (lane 0 at the south), then ``fab_req_*`` at the north end
       beside the fetch unit.
   * - east
     - South to north, over the southern 70% of the edge beside the merger and store skid:
       ``st_valid``, ``st_ready``, ``st_mask``, ``st_addr`` and ``st_data``.
   * - south
     - West to east: ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 15 along the array and
       the translation strip, then at the east end chain 16, the AHB-Lite signals, ``hresetn`` and
       ``hclk``.

Within a bus, bits go from bit 0 upward along the edge in the direction given.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the AHB-Lite slave
   * - ``hclk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - AHB-Lite slave and its half of the register handshake

The uncertainty is 30 ps for setup and 8 ps for hold in both clocks. One tree from the ``clk``
pin, near the middle of the north edge, drives all ``clk`` registers and the twenty macro clock
pins. The macro clock pins are balanced against their neighbouring registers rather than on a
tree of their own, because the registers that drive each macro and capture its output sit
beside it. The macros take the ungated clock and use ``ce_in`` as their access enable.

Clock gates through ``xmv_clock_gate`` enable the wide register groups. Their test enable is
``scan_en``, so every gate is open during shift. The first synthesis had 54 of them, and the
frozen RTL has 67.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Enabled when
   * - queue entries (three gates each) and the descriptor register
     - an operation is written at acceptance, page 0 or page 1 of a lookup writes its
       frames and line ranges, or a descriptor is sent
   * - translation pipeline and refill register (four gates per unit)
     - a lookup moves through the stage, or a miss parks its tag
   * - line buffer write skid entries and window register
     - a beat enters the entry, or a read returns
   * - crossbar stages
     - a beat moves through the stage
   * - store output skid entries and the ``st_*`` register
     - a beat enters the entry, or the register loads
   * - completion records and the ``cpl_*`` register
     - a record is written or shifted, or a completion is sent
   * - SCRATCH and the read data register
     - SCRATCH is written, or a register is read

``hclk`` has its own small tree in the south-east, from its pin beside the AHB-Lite slave.
The two domains meet only in the register handshake. The request passes a two-flop
``xmv_sync`` into ``clk``, the acknowledge passes one into ``hclk``, and the clk-domain reset state
passes one into ``hclk``. Address, write data, direction and read data are held stable while
the request or acknowledge that guards them is high, and their crossing paths are bounded
with a maximum delay of one ``clk`` period rather than cut. No multicycle or false path is
planned inside a clock.


Resets
------

Each domain has its own active-low reset. ``rst_n`` is asynchronous and passes
``xmv_reset_sync``, two flops in the ``clk`` domain, so the domain enters and leaves reset a
fixed number of edges after ``rst_n`` changes (Hulun-XMV interface, Resets). ``hresetn`` is
released synchronously to ``hclk``, as AHB-Lite requires, and every control flop of the slave
takes it directly as a synchronous reset. No ASAP7 scan flop has an asynchronous reset, so
every reset in the block is synchronous. Registers whose contents matter only under a valid
bit need no reset.

After ``rst_n`` the translation caches are swept invalid, one set of all four macros per cycle
for 256 cycles, and ``op_ready`` stays low until the sweep ends. The sweep also clears the LRU
bits, which have no reset, and the fault flags. A reset of ``rst_n`` is a reset
of the core side as a whole. The fabric, walker and store partners are reset with it, so no
response to a request from before the reset arrives after it. While the ``clk`` domain is in
reset, the slave answers every transfer with an ERROR response.

A reset of ``rst_n`` alone may last only four ``clk`` cycles, shorter than one ``hclk`` cycle, so the
slave cannot simply sample the domain's reset. The ``clk`` side instead reports it in a
handshake of its own. Two edges after the domain enters reset, ``u_regs`` raises its report, and
it holds the report, and its own half of the register handshake in reset, until the domain has
left reset and the slave's answer has come back through a two-flop synchronizer. The slave
answers one ``hclk`` cycle after its synchronizer shows the report. By then every transfer that
saw the report has ended with ERROR without raising its request, or has dropped it, so the ``clk``
side never performs a request that the slave then ends with ERROR. The ``clk`` side raises a new
report only once the answer to the previous one has fallen, so the slave sees every reset as a
rise of the report, however short the reset and whatever the phase of the clocks. The
acknowledge is held until the request falls, across a reset too, and leads the report by two
``clk`` cycles, more than the crossing paths' 1000 ps bound. An access made before the reset
therefore ends with OKAY.

The figures in Hulun-XMV interface, Resets, follow from this, with T the ``clk`` period and H the
``hclk`` period, at least 4T. The report rises at most 4T after ``rst_n`` falls, and the slave's
synchronizer shows it at most 3H later, counting one cycle lost to a metastable first stage, so
the first transfer to get ERROR starts within 4T + 4H, at most 5H. The answer comes back 4T + H
after the slave sees the report, and the slave sees the report fall at most 3H after it falls,
so the normal response returns within 4T + 8H of ``rst_n`` rising, at most 9H. A report that
must wait for the answer to the previous one to fall waits at most 4H + 2T more. The slave's
answer is held at 0 while ``hresetn`` is low, which gives the four-state simulation a known start.

A reset of ``hresetn`` alone returns the slave to idle, and the handshake recovers without
losing or repeating a register write. ``hresetn`` may be asserted asynchronously, and at that
edge some slave flops may take the reset while others do not. To keep such a partial reset
from writing the wrong register, the address, write data and direction flops of the
handshake have no reset. They are loaded one ``hclk`` cycle before the request rises and held
while it is high. A request starts only when the synchronized acknowledge is low, and the
acknowledge synchronizer has no reset. The ``clk`` side, after its own reset, acts only on a
request that it has first seen low. Because ``hclk`` is at least four times slower than ``clk``,
the ``clk`` side sees a request that was high for a single ``hclk`` cycle.


Modes
-----

There are two modes. In ``func`` both clocks run at their periods and ``scan_en`` is 0. In
``shift`` both clock ports are driven at 10 ns (100 MHz) and ``scan_en`` is 1. The constraints
name the clocks ``clk`` and ``hclk`` in both modes. Timing is closed at SS, 0.63 V and 100 C with
OCV, and hold timing also at FF.


Scan
----

Scan is full. Every flop becomes an SDFH scan flop, in sixteen ``clk`` chains and one ``hclk``
chain (chain 16). An odb script of the flow swaps the flops for their scan twins in the
floorplan step, because ``scan_replace`` fails on ASAP7, and ties their scan inputs low. The
chains are to be stitched by location after global placement, and the first placement has none
yet. Chains never mix domains, so they need no lockup latches. ``scan_in`` and ``scan_out``
stand in the RTL, with the outputs tied low until stitching. The SRAM macros are not in the
chains and their contents are undefined after shift, so a ``rst_n`` reset follows any scan
session. The synchronous resets sit in the functional path of each flop, so a reset that
toggles during shift does not disturb the chains.


Power grid
----------

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 (vertical) and M6 (horizontal)
straps, and an M8 and M9 mesh over the whole core with the supply pins on M9. M7 has no mesh of
its own. It carries only narrow straps under the M9 straps of the same net, which join M6 to
M8, so that it keeps nearly all of its signal tracks. Over each macro, M5 straps land on the
macro's horizontal M4 power pins. M8 and M9 carry nothing else, and they are no less resistive
than the lower metals (about 0.4 ohm a square), so their straps are 1.8 um wide, just under
the deck's 2 um limit, and alternate every 3.6 um. That puts a quarter of each layer on each
rail, against a fourteenth in the first grid, whose 1.6 um straps at a 21.6 um pitch dropped
10.7% on VDD in the whole sign-off run of R3.

Cells use LVT and SLVT, with SLVT held to 32% of the cells or less.


Protocol models
---------------

Keeping memory accesses in order is the engine's main job, so two small Murphi models check
its protocol, and ``make model`` runs them outside CI. The first covers the messages between
queue, translation, walker, fetch, fabric and store, with two operations and two line slots. A
message that a state does not expect is an error. The second covers the translation pipeline
cycle by cycle, because lookups read the cache state that refills and the sweep write later.
Together they check ownership of slots and cache entries, data, order and deadlock, including
the line hold, the halt after an exception and the slot order.

What the models find, what they leave out and what had to be decided to write them is given
in Hulun-XMV protocol models. Each counterexample also becomes a row of Hulun-XMV design
review and a test.


Verification runs
-----------------

The self-checking testbench at the top level is written from this specification and the
interface. It has these tests, and ``design.json`` combines them into twelve runs, since
sign-off takes at most twelve (``test=exceptions,halt``, ``test=interleave,slots`` and
``test=overlap,hold`` run two tests one after the other, and the three reset-crossing tests at
4.0 ns run together).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``test=workload``
     - Sustained traffic. Prints ``beats_per_cycle``, ``move256_cycles``, ``beat_latency_cycles``,
       ``issue_latency_cycles``, ``move256_unaligned_cycles`` and ``move32_cycles``, and gives the
       activity for power.
   * - ``test=exceptions``
     - Every status code, cut operations and the ranking of exceptions.
   * - ``test=resets``
     - ``rst_n`` alone and ``hresetn`` alone in mid-traffic, and an access in the first cycle after
       each reset ends. ``hresetn`` is asserted between ``hclk`` edges, at eight phases, while a
       write waits for the ``clk`` domain.
   * - ``test=interleave``
     - Lines interleaved beat by beat under full-rate reads and ``st_ready`` stalls.
   * - ``test=hold``
     - The line hold, including a younger operation that reads the frame of an older
       operation's destination page while that page's walk is slow or faults.
   * - ``test=ahb``
     - Every register, ERROR responses and back-to-back transfers.
   * - ``test=cpl_stall``
     - ``cpl_ready`` held low for long stretches during sustained traffic.
   * - ``test=purge``
     - A remap during traffic followed by PURGE, and PURGE while busy.
   * - ``test=halt``
     - Younger operations after an exception, and RESUME with operations in flight.
   * - ``test=slots``
     - An older move waiting on a slow walk, followed by many younger moves.
   * - ``test=overlap``
     - Overlapping operands in both directions, with hits and misses on the second page.
   * - ``test=random``
     - Random operations, mappings, keys and stalls against the reference model.
   * - ``test=reset_pulse``
     - 480 register transfers, each crossed by an ``rst_n`` pulse of exactly 4 ``clk`` cycles whose
       fall is swept in 1/64-cycle steps of ``hclk`` across the address and data phase, with a new
       clock phase for each. Runs at ``hclk`` 4.0, 4.1 and 8.0 ns, and at 4.1 and 8.0 ns half the
       pulses fall where no ``hclk`` edge samples the domain in reset.
   * - ``test=reset_write``
     - 144 SCRATCH and CONTROL (PURGE, CLEAR_COUNTERS) writes with their address phase up to 4
       ``hclk`` cycles either side of an ``rst_n`` fall, pulses of 4 to 12 cycles, and the registers
       read again after the sweep. A write that ended with ERROR must have left no effect.
   * - ``test=reset_pair``
     - 256 pairs of ``rst_n`` pulses from 1 ns to 12 ``hclk`` cycles apart, with a read across the
       first and a write after it.

All twelve runs pass in ``make sim``. The sign-off bench check (``signoff run signoff/xmv.toml
--only lock,design,bench``) passed 16 of 16 bench items, and its lock and design checks passed
as well. The sign-off coverage check (``signoff run signoff/xmv.toml --only coverage``) passed,
with line and branch coverage above its 90% limits.

The sign-off mutants check (``--only mutants``) passes. At its first run the bench caught 25
of 30 mutants of the default draw, one short of the 26 that the limit asks for, and the bench
then gained the checks listed in Bench on the full RTL, Result. The default draw is now caught
in full, 30 of 30 and 20 of 20 in control logic, and seed 2 gives 29 of 30 and 19 of 20
(``signoff run signoff/xmv.toml --only mutants``, and the same with ``--seed 2``). The table
lists every mutant that has survived a draw and what answers it now.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Unit
     - Mutant
     - Answer
   * - ``xmv_op_queue``
     - one entry's head select stuck at 1 in the has-beats flag of the head (default draw)
     - caught by ``test=cpl_stall``
   * - ``xmv_op_queue``
     - bit 2 of one entry's destination space stuck at 0 (default draw)
     - caught by ``test=random +seed=1``
   * - ``xmv_store_port``
     - an inverted bit in the check whether the first read of an operation ends its line
       (default draw)
     - caught by ``test=slots``
   * - ``xmv_xlate`` (destination)
     - bit 84 of the write data of one way (the top tag bit, ``va[63]``) stuck at 1 (default
       draw)
     - caught by ``test=random +seed=1``
   * - ``xmv_fetch``
     - ``!line_first`` stuck at 1 in the condition that moves the fetch pointer on (an earlier
       draw)
     - equivalent. ``make fetch-proof`` proves by induction that the condition without the
       term equals the condition with it in every cycle after the first reset cycle, so no test
       that starts with a reset can tell the mutant from the design.
   * - ``xmv_line_buffer``
     - ``ce`` of the macro ``u_bank1_lane1`` stuck at 1 (seed 2)
     - survives. It changes only ``st_data`` bytes whose ``st_mask`` bit is 0, which
       Hulun-XMV interface, Ports, East edge, leaves without meaning, so no check may expect a
       value there.
   * - ``xmv_line_buffer``
     - ``skid_first[3]`` stuck at 0 in ``!skid_wants[b][0]``, so that skid entry 1 drains for
       bank 1 together with entry 0 (seed 2, control)
     - caught by ``test=hold`` in the case ``skid_same_bank_beats``, where six beats for bank 1
       arrive on consecutive cycles under streaming reads and two of them wait in the skid at once
   * - ``xmv_op_queue``
     - ``entry_pass[i] || decision.pass`` stuck at 1 for one entry (seed 2, control)
     - equivalent. ``make fetch-proof`` proves by induction that the fetch unit never reads the
       flag in a cycle in which the mutant's value differs, because the two differ only for an
       operation that page 0 has ended, and the fetch pointer moves past it. The sign-off's own
       proof leaves it undecided, so it still counts as a survivor of seed 2.

The figures are defined as follows.

``beats_per_cycle``
   Store beats divided by the cycles from the first to the last store beat, for long moves
   with line-aligned sources, all hits, ``st_ready`` high and the fabric returning one beat a
   cycle. Target at least 1.0.

``move256_cycles``
   The cycles between the handshakes of operations k and k+N in steady state, divided by N,
   for 256-byte moves with line-aligned sources and 32-byte-aligned destinations, a 40-cycle
   fabric and at most 8 operations outstanding. The moves lie in one 4 KB page on lines that
   no outstanding older move stores to (for example sources in lines 0 to 7 and destinations
   in lines 8 to 15, with the two halves swapping roles every eight moves), so every fetch is
   compared with older destination ranges on the same frame and none waits. Target at most
   8.0.

``beat_latency_cycles``
   The largest number of cycles from a sampled ``fab_rd_valid`` to the sampled ``st_valid`` of
   the first store beat that uses the beat, without contention. Target at most 9.

``issue_latency_cycles``
   The largest number of cycles from an operation handshake to its first sampled
   ``fab_req_valid``, or to its ``cpl_valid`` when it makes no access, for operations that hit
   on both sides without contention. Target at most 8.

``move256_unaligned_cycles`` and ``move32_cycles``
   As ``move256_cycles``, for 256-byte moves with the source at line offset 0x80 and for
   32-byte moves within one line. They have no target and should come out at the fabric
   bounds of 16 and 8.


Measured figures
----------------

The testbench figures come from ``test=workload``, run by ``make sim`` and again by the sign-off
bench check, which gave the same values.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Figure
     - Target or estimate
     - Measured
     - Run
   * - ``beats_per_cycle``
     - at least 1.0
     - 1.000
     - ``test=workload``
   * - ``move256_cycles``
     - at most 8.0
     - 8.000
     - ``test=workload``
   * - ``beat_latency_cycles``
     - at most 9
     - 8
     - ``test=workload``
   * - ``issue_latency_cycles``
     - at most 8
     - 8
     - ``test=workload``
   * - ``move256_unaligned_cycles``
     - 16 (fabric bound)
     - 16.000
     - ``test=workload``
   * - ``move32_cycles``
     - 8 (fabric bound)
     - 8.000
     - ``test=workload``
   * - standard cells
     - about 48,000
     - 51,469 at ``QUEUE_DEPTH`` 8, with 12,580 flops and 67 clock gates, in revision 4 (51,056
       after the store port change, 49,263 at RTL freeze and 48,452 at the first synthesis)
     - ``make synth``, R11 (R5 and R7 before)
   * - SRAM macros
     - 20
     - 20
     - ``make synth``
   * - SLVT share of cells
     - at most 32%
     - 14.2% after synthesis
     - ``make synth``
   * - core outline
     - about 303 by 121 um at 46%
     - 325.620 by 130.140 um, aspect 2.50, 46.0% utilization
     - first floorplan, ``make floorplan``
   * - logic area with scan flops
     - 5,500 um2 (estimate)
     - about 8,100 um2, the core at 46.0% less the macros
     - first floorplan, ``make floorplan``
   * - setup slack at the slow corner after placement, ideal clocks
     - at least -50 ps
     - +5.7 ps (+11.1 ps before setup repair), current RTL
     - placement P5, ``make place`` (the placement run record)
   * - density of each region
     - see Floorplan
     - line buffer channels 46.6% and 45.4%, strip under the translation macros 50.8%, east
       third 22.7%
     - placement P5, ``make maps`` (runs/maps/regions.txt)
   * - congestion over the line buffer
     - see Floorplan
     - no overflowing gcell in the buffer region, and a total global-route overflow of 2, south
       of column 2
     - placement P5, ``make maps`` (the congestion run record)
   * - clock tree, ``clk``
     - port registers within 50 ps of the mean arrival
     - mean arrival 430, 313 and 248 ps at SS, TT and FF, port registers within 38.7, 35.0
       and 32.0 ps of it, and clock slew up to 47.6 ps at TT on the register clock pins (R7:
       390, 282 and 222 ps, 39.1, 33.3 and 31.4 ps, 49.7 ps)
     - R11, sign-off clocks
   * - static IR drop, VDD and VSS
     - at most 3% (21 mV)
     - 1.47% (10.3 mV) on VDD, 1.17% (8.2 mV) on VSS (R7: 1.50% and 1.17%)
     - R11, sign-off ir
   * - worst setup and hold slack, each mode and corner
     - 0 or more
     - setup +4.9 ps at SS in ``func``, +145.9 at TT and +196.2 at FF, and +392.4 ps or more
       in ``shift``. Hold +7.9, +10.7 and +2.8 ps at SS, TT and FF in both modes (R7: setup
       +5.4, +108.5 and +156.4 ps, hold +22.9, +20.1 and +12.6 ps).
     - R11, sign-off slack
   * - scan chain lengths
     - balanced within a domain
     - 780 or 781 flops on each of the 16 ``clk`` chains, 90 on the ``hclk`` chain
     - R11, ``make check-floorplan``


Layout revisions
----------------

The block has had four layouts. Release 1.0 was built from the RTL by the flow. Revisions 2 and
3 are ECOs on the final database of the layout before, each with a patch folder, a script, a
build folder and a sign-off configuration of its own, and neither edits an earlier one.
Revision 4 is built from the RTL again, because it mends the reset crossing (Resets), which adds
five flip-flops in both clock domains with their places on the clock trees and in the scan
chains. Revision 2 has no spare cells, and revision 3, which has them, was not signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 16 28

   * - Layout
     - Release
     - Built from
     - ID register
     - Sign-off configuration
   * - release 1.0
     - 1.0
     - the RTL, by the flow
     - 0x584D5601
     - ``signoff/xmv.toml``, ``xmv``
   * - revision 2
     - 1.1
     - release 1.0's final database
     - 0x584D5602
     - ``eco/rev2/xmv_rev2.toml``, ``xmv_rev2``
   * - revision 3
     - none
     - revision 2's final database
     - 0x584D5603
     - ``eco/rev3/xmv_rev3.toml``, ``xmv_rev3``
   * - revision 4
     - 1.2
     - the RTL, by the flow
     - 0x584D5604
     - ``signoff/xmv.toml``, ``xmv``

Revision 2 changes the ID register alone. Revision 3 is the base-layer revision that puts spare
cells into revision 2 and makes the revision field programmable by wiring (Revision 3, below).
The first three layouts share the reset crossing that revision 4 mends. ``make`` builds
revision 4 alone. The ECO folders ``eco/rev2`` and ``eco/rev3`` keep their scripts, patches, make
files and sign-off configurations outside the build, and at commit ba464b0, where the make files
stand in ``mk/`` and the configurations in ``signoff/``, ``make signoff-all`` builds and signs off
release 1.0, revision 2 and revision 3.

Revision 2 (release 1.1) is the first ECO. It gives the ID register its block code and layout
revision fields and raises the revision from 0x01 to 0x02 (Hulun-XMV interface, Registers).
The revision is a constant in the register read multiplexer, so the netlist change is a few
gates in the D cone of ``ack_rdata[0]`` and ``ack_rdata[1]``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Revision 2
   * - RTL and bench change
     - ``eco/rev2/rtl.patch`` and ``eco/rev2/bench.patch``, which ``make`` applies to a copy of the
       RTL and bench in ``build/rev2``
   * - reference netlist
     - the patched copy, synthesized with the frozen design's script and settings, and not placed
   * - ECO script
     - in ``eco/rev2/``, run on the frozen design's final database
   * - results
     - final database, netlist and GDS in ``build/rev2/results``
   * - sign-off configuration
     - ``eco/rev2/xmv_rev2.toml``, name ``xmv_rev2``

The ECO script starts from the frozen design's final database and first removes the filler
cells. The database is filled, so with every start cell fixed the new cells would find no free
site. The script then makes the netlist change as a short list of named cell and connection
edits, each of which first checks the connection that it expects, and places the new cells with
every start cell fixed. It destroys the wires of the nets whose pins changed and of no other
net, and routes those nets incrementally. During that route the clock nets' non-default rules
keep their widths but take the layers' own spacing, because the router checks the doubled
spacing again on the unchanged clock wires that it reads back, and finds violations there that
it cannot clear (the revision 2 ECO run record). Timing is then read at extracted parasitics,
and only a miss on a path through the changed nets would be repaired. Last, a second script
puts the start's filler cells back under their own names wherever no new cell stands, fills the
rest, and writes the final database, netlist and GDS. Both run at a pinned thread count, so that
the route repeats from run to run.

``eco/rev2/xmv_rev2.toml`` includes the same locked limits as ``xmv``. Its design is the patched
copy, and its ``files.synth`` is the patched synthesis. The ``equiv`` check therefore proves the
ECO netlist against the changed RTL, and the ``rtl`` check proves it against the patched RTL
itself. The bench and gatesim checks run the patched bench, which expects 0x584D5602, on the
patched RTL and on the ECO netlist. The bench compares the ID with a value typed into it from
Hulun-XMV interface, Registers, and not with the RTL package's constant. The faults check of
``xmv`` changes that constant alone to 0x584D5603 in a copy of the project, and the bench then
fails in ``test=ahb`` and ``test=random``.

The configuration's ``[frozen]`` table takes the frozen design's final database as its start and
keeps placement, pins, pin order, outline and clock tree. No start cell may move or disappear,
no pin may change its shape, edge or place in the order, the die and core stay as they are, and
the clock tree keeps its cells, places and sinks. Any start cell that the change must remove or
resize is listed under ``except``, and the table's reason says why these cells change.

The ECO's own targets are not locked limits. The ID reads 0x584D5602 on the final netlist,
equivalence passes, and the frozen check's figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted`` stay small. The ECO's run record (R8)
gives them as measured. Timing is held to the same limits as release 1.0 at SS, TT and FF.
Release 1.1 is signed off when one ``make signoff`` from an empty build folder ends SIGNOFF PASS
for both ``xmv`` and ``xmv_rev2``.


Revision 3
----------

Release 1.0 and revision 2 carry no spare cells, so any logic fix, however small, needs new
cells and with them new base layers. Revision 3 is the base-layer revision that puts spare cells
into the block, so that a fix found late, or found in silicon, can be made in metal and vias
alone. It is an all-layer ECO on revision 2's final database, in the same way as revision 2 is
on release 1.0's. Its one function change is the layout revision, 0x03, so that the ID register
reads 0x584D5603. It was built and checked in the development build R10, but not signed off,
and revision 4 replaces it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Revision 3
   * - RTL and bench change
     - ``eco/rev3/rtl.patch`` (the revision constant) and ``eco/rev3/bench.patch`` (the ID that
       the bench expects), which ``make`` applies to a copy of the RTL and bench in
       ``build/rev3``
   * - ECO script
     - in ``eco/rev3/``, run on revision 2's final database
   * - sign-off configuration
     - ``eco/rev3/xmv_rev3.toml``, name ``xmv_rev3``
   * - spare cells
     - ``spare_<island>_<kind>_<n>`` (for example ``spare_i12_nand2_0``), and the island's tie
       cell ``spare_<island>_tie``
   * - revision field
     - tie nets ``revision_one`` and ``revision_zero``

Spare cells
~~~~~~~~~~~

The spare cells stand in small islands. Every placed standard cell must lie within 30 um,
Manhattan, of a spare of every kind, so that a fix never has to run a longer wire to reach one.
The islands are placed by region rather than on one regular grid, because the macros leave
no regular pitch that reaches every cell. In the west, columns 0 and 1 of the line buffer, and
columns 2 and 3, face each other across 20 um channels, which leave 16 um of rows between the
2 um halos, while columns 1 and 2 stand back to back with no rows between them. In the middle,
the translation macros run from y 46 um up to the north edge, and their channels of about 12 um
leave 8 um of rows. The rest of the cells lie in the 9 um strip along the west edge, in the
strips of about 21 um north and south of the array, in the strip of about 46 um under the
translation macros, and in the open east third.

As an example, take a 30 by 30 um grid and drop every point that falls on a macro or its halo.
The rows of the source channel (x 143 to 151 um) and of the destination channel (x 192 to
200 um) lie 41 to 57 um apart, and no multiple of 30 um falls in that span, so at most one of
the two channels gets a column of points. Nothing reaches the other channel from the north,
where its macros meet the edge, so every cell in it more than 30 um above the strip under the
macros, that is above y of about 74 um, is out of reach.

The revision 3 ECO script therefore finds the islands from the block as it stands, by query on
the database and not from typed coordinates. It reads the rows and the free sites that the
macros and their halos leave, and the placed standard cells that must be reached. For each
window of sign-off's DRC grid (Tie-off, below) it tries an island in the free sites nearest the
window's centre, first clear of every other net's M2 wire and otherwise anywhere 0.3 um off
the clock nets' M2 and M3 wires (``eco/rev3/route_map.py`` reads the start's wires), and then
takes windows, clear ones while they reach new cells, until every placed standard cell is
within reach of one island. A spare under another net's M2 wire needs pin access through it,
and the router then moves that net too. The islands thus follow the channels and strips where the cells are. The revision 3
run record gives their count and the number of spare cells.

A standard island holds the kinds that small logic fixes use, all LVT at small drives, and
its own tie cell. The buffer of drive 4 serves load fixes, and the flip-flop a fix that needs a
register (The spare flip-flop, below). Standard islands are named ``i00`` onwards and fast
islands (below) ``f00`` onwards.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - 1
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 1
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_L``
     - 1
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1

The reach is held by the project's spare reach check (in ``eco/rev3/``, run by ``make
signoff``). It measures the Manhattan distance from every placed standard cell to the nearest
spare of each kind and fails when any distance exceeds 30 um. It also tables, for each island,
the worst setup slack at SS of the cells that it serves. That slack says whether a fix through
the island can meet timing (Cost of a spare fix, below).

Fast islands
~~~~~~~~~~~~

The regions of the known timing risks are the operation queue and fault priority, the
translation channels and the strip under the translation macros, and the store port. There an
island's served slack can lie below the cost of a fix with an LVT spare 30 um away. The ECO
finds the regions by query: the middle 90% of the ``u_op_queue`` and of the ``u_store_port``
registers' places, each grown by 5 um, and the span of the translation macros with their halos
over the core's height. It reads the setup slack at SS of each of their cells from revision 2's
extracted parasitics, and adds fast islands, denser, with SLVT gates at drive 2 where the kind
has one, within 20 um of every such cell whose slack lies between the cost of a fast fix at
20 um (42.1 ps, SLVT ``NAND2x2``) and that of a standard fix at 30 um (87.0 ps): those are the
cells that a fast island can serve and a standard one cannot (Cost of a spare fix, below). A
cell below 42.1 ps is served by no spare.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - ``INVx2_ASAP7_75t_SL``
     - 2
   * - ``nand2``
     - ``NAND2x2_ASAP7_75t_SL``
     - 2
   * - ``nor2``
     - ``NOR2x2_ASAP7_75t_SL``
     - 2
   * - ``and2``
     - ``AND2x2_ASAP7_75t_SL``
     - 1
   * - ``or2``
     - ``OR2x2_ASAP7_75t_SL``
     - 1
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_SL``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_SL``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1

How many fast islands there are and where they stand comes from the revision 3 run record. Their
SLVT cells count against the 32% cap on SLVT cells, against which revision 2 stands at 8.9%
(``make vt-mix-rev2``).

Tie-off
~~~~~~~

Every input of a spare is tied low through its island's own tie cell, never straight to a rail,
and every output is left open. A fix that takes a spare cuts the inputs that it needs from the
tie net and wires them, and the output, into the logic. The spares are marked do-not-touch, so
that no repair step of a later run removes or resizes them.

Each island's cells and tie wiring stand inside one window of sign-off's fixed DRC grid, which
cuts the die into 33 by 14 windows of about 9.97 by 9.49 um. An island therefore costs one
window to judge. Sign-off's ``drc`` judges a weighted draw of the windows for each seed, so the
windows that hold islands are judged by a fixed set of further seeds run outside ``make
signoff``. Revision 2's window script, carried over, lists which seed judged which window and
names the windows left, and the revision 3 run record states them.

The spare flip-flop
~~~~~~~~~~~~~~~~~~~

The flip-flop of a standard island is an ``SDFHx1`` with its clock, scan enable, scan input and
D tied low, so it never toggles and takes no power from the clock tree. It stands outside the
scan chains. The floorplan and scan check accepts a tied ``spare_*`` flip-flop outside the
chains and still fails any working flop outside them.

A fix that takes the flip-flop splices it, by wiring, into the nearest chain of its own clock
domain, so the chains of that domain then differ in length by at most one flop more than
before. It connects the scan enable to ``scan_en``. It connects the clock to a leaf of the right
tree, which is an ungated ``clk`` leaf or the gated leaf of the logic that the flop joins, and
not simply the nearest leaf. Near the register file the nearest leaf may be the gated read-data
leaf, which clocks only on register reads, or a leaf of the ``hclk`` tree, which would put the
flop in the other domain with no synchronizer.

Revision field
~~~~~~~~~~~~~~

In release 1.0 and revision 2 the layout revision is a constant folded into the register read
multiplexer, so changing it takes new gates. From revision 3 each of the eight revision bits
reaches the read multiplexer from one of two tie nets, ``revision_one`` (driven by a
``TIEHIx1``) and ``revision_zero`` (driven by a ``TIELOx1``), each with its own tie cell near
the register file.

Revision 3 removes revision 2's three gates (``eco_rev2_select``, ``eco_rev2_bit0`` and
``eco_rev2_bit1``) and puts an eight-bit selection into the D cones of ``ack_rdata[7:0]``. A
NOR2 and an OR2 of the two address-decode nets that revision 2's select takes (address bits 11
to 3 clear, and bit 2 clear) give the select of register word 0 and its complement. Each bit
then has an ``AO22x1`` whose output is (word 0 AND revision bit) OR (NOT word 0 AND the bit's
original D), where the original D is release 1.0's. Revision 3 wires bits 0 and 1 to
``revision_one`` and bits 2 to 7 to ``revision_zero``, which reads 0x03. A later revision
changes the field by moving bit inputs between the two tie nets, by wiring alone. A revision
0x04, for example, moves bits 0 and 1 to ``revision_zero`` and bit 2 to ``revision_one``.

Cost of a spare fix
~~~~~~~~~~~~~~~~~~~

A fix that takes a spare at Manhattan distance d from the logic that it joins adds three
delays to its path at SS:

* the spare's own delay, driving d of wire back and one input pin,
* the RC delay of the wire there and back (2d), and
* the extra delay of the existing driver under the added load of d of wire and the spare's
  input pin.

``eco/rev3/spare_cost.py`` derives them from the flow's SS Liberty files (LVT and SLVT, 0.63 V,
100 C) by interpolation in their NLDM tables, and from the signal wire RC of the flow's
estimates (the kit's ``set_wire_rc -signal``, 32.32 ohm and 0.1733 fF per um, which the flow's
session setup sources). It takes the worst of rise and fall over every arc, an input slew of
40 ps at the spare and at the driver, a driver of the spare's own cell with a base load of two
input pins and 10 um of wire, a load pin that is one input of an x1 NAND2 of the same Vt, and
each wire leg as 0.69 R (C/2 + pin). The pin capacitances are read from the same files
(0.957 fF for the LVT ``NAND2x1``, 0.986 fF for the SLVT one, 2.030 fF for the SLVT ``NAND2x2``
and 1.190 fF for the SLVT ``INVx2``). The table is the script's output.

.. list-table::
   :header-rows: 1

   * - Spare and driver
     - d (um)
     - Spare (ps)
     - Wire there and back (ps)
     - Driver, added load (ps)
     - Cost (ps)
     - Driver's slew with the added load (ps)
     - Cost with the spare at that slew (ps)
   * - ``NAND2x1_ASAP7_75t_L``
     - 30
     - 51.0
     - 4.8
     - 31.2
     - 87.0
     - 124.2
     - 111.6
   * - ``NAND2x2_ASAP7_75t_SL``
     - 10
     - 22.1
     - 1.1
     - 9.1
     - 32.2
     - 52.2
     - 34.7
   * - ``NAND2x2_ASAP7_75t_SL``
     - 15
     - 24.2
     - 1.9
     - 11.0
     - 37.1
     - 56.2
     - 40.5
   * - ``NAND2x2_ASAP7_75t_SL``
     - 20
     - 26.3
     - 2.9
     - 12.9
     - 42.1
     - 60.2
     - 46.6
   * - ``INVx2_ASAP7_75t_SL``
     - 10
     - 16.1
     - 0.9
     - 7.5
     - 24.5
     - 42.2
     - 24.8
   * - ``INVx2_ASAP7_75t_SL``
     - 15
     - 18.6
     - 1.6
     - 9.5
     - 29.7
     - 46.1
     - 30.5
   * - ``INVx2_ASAP7_75t_SL``
     - 20
     - 20.9
     - 2.5
     - 11.4
     - 34.9
     - 50.0
     - 36.4

An LVT spare at the standard reach of 30 um costs 87.0 ps. Its parts come out close to the
estimate that revision 3 was planned with (about 49 ps for the spare, 5 ps of wire and 29 ps
on the x1 driver), but their sum lies above the 55 to 80 ps that the estimate gave for the
whole. The input slew of 40 ps is optimistic, too. Under the added load the x1 driver's output
slew reaches 124.2 ps, and with the spare at that slew the fix costs 111.6 ps. The fast SLVT
spares cost 24.5 to 46.6 ps at 10 to 20 um.

The block's worst setup slack is +5.4 ps at SS in ``func``, on the path from
``u_byte_xbar.coarse_info[12]_reg`` to ``beat_data[1]_reg`` (release 1.0's sign-off in run R7,
and the same in revision 2's). Even the cheapest case in the table, an SLVT inverter 10 um
away, costs 24.5 ps, so no spare can serve the tightest paths. A fix on such a path needs slack
won back elsewhere on the path first, or a new base-layer revision. For every other fix, the
spare reach check's served slack of each island, set against the cost of its kind at its
distance in the table, says which islands can serve it.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

Revision 3's spares serve metal-only revisions built on its final database. Such a revision
keeps the placement of every cell, spares included, the base layers and the pins, and changes
only the wires and vias of the routing layers. A fix reconnects spare inputs from their
island's tie net to the logic and wires their outputs in, and a new layout revision moves bit
inputs of the revision field between ``revision_one`` and ``revision_zero``. Revision 4, built
from the RTL, carries no spare cells.

Sign-off of revision 3
~~~~~~~~~~~~~~~~~~~~~~

``eco/rev3/xmv_rev3.toml`` includes the same locked limits as ``xmv``. Its design is the patched
copy, and its ``files.synth`` is the patched synthesis, so ``equiv`` proves the ECO netlist
against the changed RTL, as for revision 2. The bench and gatesim checks run the patched bench,
which expects 0x584D5603.

Its ``[frozen]`` table takes revision 2's final database as its start and keeps placement, pins,
pin order, outline and clock tree. Under ``except`` stand revision 2's three gates that the new
selection replaces, and the spare flip-flops, which the clock-tree comparison counts as added
sinks although their clocks are tied low, each with its reason. The figures ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted`` are reported as
measured. ``cells_added`` is expected near the number of spare cells, and ``nets_rerouted``
near the number of tie nets and nets of the revision field. How ``equiv``, ``rtl``, ``lvs``,
``electrical``, ``gatesim`` and ``frozen`` treat spares with open outputs, and the tied
flip-flop in particular, is tried on one island before all of them are inserted, and the
revision 3 run record gives the outcome.

Timing, slew, IR drop and power are held to the same limits at SS, TT and FF. The spares add no
path, so every worst slack outside the revision field is expected to equal revision 2's, and
the run record traces any that moves.


Revision 4
----------

Revision 4 (release 1.2) is built from the RTL by the same flow, scripts and settings as
release 1.0. Its RTL differs from release 1.0's in the reset crossing between the ``clk`` domain
and the AHB-Lite slave (Resets), and in the ID register, which gains its block code and
revision fields as in revision 2 and reads 0x584D5604. In the first three layouts a reset of the
``clk`` domain alone reaches the slave only as a level through its synchronizer. A reset shorter
than an ``hclk`` cycle can then pass unseen, and a transfer waiting in its data phase never ends.
Or the slave sees the reset late, answers ERROR to a write that the ``clk`` side makes after its
reset, and the write holds. Revision 4's reset report removes both.

The testbench runs the reset-crossing tests with ``hclk`` at 4.0, 4.1 and 8.0 ns, a sweep of
``rst_n`` pulses of 4 to 12 cycles against SCRATCH and CONTROL writes, and pulses close together
(Verification runs). They fail on the RTL of the first three layouts. Revision 4 is signed off
by ``signoff/xmv.toml`` as ``xmv``, with the same locked limits.
