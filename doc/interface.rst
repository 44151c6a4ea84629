Aalborg-EXU interface
=====================

This page describes everything that you can see at the ports and registers of
``exu``. It is the reference for programs, for the testbench and for the
reference model. Timing numbers are in cycles of ``core_clk`` unless a ring
cycle is named.

The sections up to Resets describe revision A0. Revisions A1 and A2 change
what their own sections state. Revision B0, the current design, has the
function of revision A2, with the status word kept whole through any core
reset and IMEM read only when the bundle changes (see Revision B0).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 115.2 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``s_axi_aw*``
     - id 4, addr 16, len 8, size 3, burst 2, valid, ready
     - in/out
     - ``core_clk``
     - AXI4 write address
   * - ``s_axi_w*``
     - data 32, strb 4, last, valid, ready
     - in/out
     - ``core_clk``
     - AXI4 write data
   * - ``s_axi_b*``
     - id 4, resp 2, valid, ready
     - out/in
     - ``core_clk``
     - AXI4 write response
   * - ``s_axi_ar*``
     - id 4, addr 16, len 8, size 3, burst 2, valid, ready
     - in/out
     - ``core_clk``
     - AXI4 read address
   * - ``s_axi_r*``
     - id 4, data 32, resp 2, last, valid, ready
     - out/in
     - ``core_clk``
     - AXI4 read data
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 32, 1, 1, 1
     - in, in, in, out
     - ``core_clk``
     - sample input stream
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 32, 1, 1, 1
     - out, out, out, in
     - ``core_clk``
     - sample output stream
   * - ``ring_clk``
     - 1
     - in
     - 
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``ring_din``, ``ring_dout``
     - 8, 8
     - in, out
     - ``ring_clk``
     - ring chain input and output byte
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - 1 each
     - in
     - ``ring_clk``
     - ring commands
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, takes both resets straight from their ports
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - both
     - scan chains 0 to 7, chain 7 on ``ring_clk``

In functional use ``scan_en`` and ``scan_mode`` are held at 0. ``scan_out``
is driven only once the chains are stitched in the layout. Every other
output is driven straight from a register.

Program model
-------------

The core issues one 128-bit bundle per cycle. The bundle holds four 32-bit
operations, slot 0 in bits 31:0 up to slot 3 in bits 127:96. Slots 0 and 1
are MAC slots. Slot 2 loads and stores X memory, slot 3 loads and stores Y
memory and also branches, loops, halts and moves stream data. The pipeline
never stalls.

State that a program sees:

.. list-table::
   :header-rows: 1

   * - state
     - size
     - reset
   * - register file ``r0`` to ``r(RF_DEPTH-1)``
     - ``RF_DEPTH`` x 32, ``RF_DEPTH`` = 18
     - not reset
   * - bypass registers B(s,k), s = 0 to 3, k = 0, 1
     - 8 x 32
     - not reset
   * - accumulators ``a0`` to ``a3`` of slot 0 and of slot 1
     - 8 x 56
     - not reset
   * - pointers P0 to P3 of slot 2 and of slot 3, each with address, base and length
     - 8 x (11 + 11 + 12)
     - 0
   * - loop registers, two levels, each start, end, count, active
     - 2 x (9 + 9 + 16 + 1)
     - inactive
   * - X and Y memory
     - 2 x 2,048 x 32
     - not reset
   * - instruction memory
     - 512 x 128
     - not reset

Operation format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31:26
     - ``op``
     - opcode
   * - 25:21
     - ``rd``
     - destination file register
   * - 20
     - ``dead``
     - 1: the result enters the bypass registers but never the file
   * - 19:15
     - ``a``
     - operand A specifier
   * - 14:10
     - ``b``
     - operand B specifier
   * - 9:0
     - ``imm``
     - immediate, or the fields that the opcode gives

An operand specifier from 0 to 7 names bypass register B(c / 2, c mod 2), so
code 5 is B(2,1). A specifier of 8 or more names file register ``r(c-8)``. A
specifier that names no existing register (``c - 8 >= RF_DEPTH``) reads 0.
A ``rd`` of ``RF_DEPTH`` or more is a dead write.

Slots 0 and 1 have two file read ports each, slots 2 and 3 one each. In slots
2 and 3 the ``b`` specifier must name a bypass register (0 to 7), and a code
of 8 or more reads 0.

The immediate forms use ``imm15`` = bits 14:0 in place of operand B. It is
zero-extended for ``ANDI``, ``ORI`` and ``XORI`` and sign-extended for the
others. ``MOVI`` uses ``imm20`` = bits 19:0, sign-extended.

An opcode that a slot does not implement executes as ``NOP`` in that slot.

Opcodes
~~~~~~~

ALU operations exist in every slot and have latency 1. Shifts use the low five
bits of B. Saturation is to the signed 32-bit range unless stated.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - result
   * - 0x00
     - ``NOP``
     - none
   * - 0x01
     - ``ADD``
     - A + B, modulo 2\ :sup:`32`
   * - 0x02
     - ``SUB``
     - A - B, modulo 2\ :sup:`32`
   * - 0x03
     - ``ADDS``
     - A + B, saturated
   * - 0x04
     - ``SUBS``
     - A - B, saturated
   * - 0x05
     - ``AND``
     - A and B
   * - 0x06
     - ``OR``
     - A or B
   * - 0x07
     - ``XOR``
     - A xor B
   * - 0x08
     - ``SHL``
     - A shifted left
   * - 0x09
     - ``SHR``
     - A shifted right, zeros in
   * - 0x0A
     - ``SRA``
     - A shifted right, sign in
   * - 0x0B
     - ``SLT``
     - 1 if A < B signed, else 0
   * - 0x0C
     - ``SLTU``
     - 1 if A < B unsigned, else 0
   * - 0x0D
     - ``MIN``
     - signed minimum
   * - 0x0E
     - ``MAX``
     - signed maximum
   * - 0x0F
     - ``SAT24``
     - A saturated to -2\ :sup:`23` to 2\ :sup:`23` - 1
   * - 0x10
     - ``MOVHI``
     - bits 16:0 of the operation, shifted left by 15
   * - 0x11 to 0x1E
     - ``ADDI`` to ``MAXI``
     - as 0x01 to 0x0E, with ``imm15`` for B
   * - 0x1F
     - ``MOVI``
     - ``imm20``, sign-extended

A 32-bit constant takes ``MOVHI`` with bits 31:15 followed by ``ORI`` with
bits 14:0.

MAC operations exist in slots 0 and 1 and have latency 4. ``n`` = bits 1:0
selects the slot's own accumulator. The multiplier takes bits 23:0 of A and
B as signed 24-bit numbers. The 48-bit product is sign-extended to 56 bits,
and the accumulator arithmetic wraps modulo 2\ :sup:`56`.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - accumulator
   * - 0x20
     - ``MAC``
     - a\ :sub:`n` + A x B
   * - 0x21
     - ``MSU``
     - a\ :sub:`n` - A x B
   * - 0x22
     - ``MPY``
     - A x B
   * - 0x23
     - ``MOVA``
     - unchanged

Every MAC operation returns its accumulator's new value, rounded and
saturated. The value is shifted right arithmetically by 23 bits with round
half up (2\ :sup:`22` is added first), then saturated to the signed 24-bit
range and sign-extended to 32 bits. With Q1.23 samples and coefficients, the
result is the Q1.23 sum. The accumulator itself is never saturated.

Back-to-back operations on one accumulator work in every cycle, and a
``MOVA`` behind a ``MAC`` sees its sum, because each operation reads and
writes the accumulator in its second cycle.

Load, store and pointer operations exist in slots 2 (X) and 3 (Y). ``p`` =
bits 9:8 selects a pointer, ``step`` = bits 7:0 is a signed post-modify
step.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - latency
     - effect
   * - 0x28
     - ``LD``
     - 4
     - result is the word at P\ :sub:`p`; then P\ :sub:`p` steps
   * - 0x29
     - ``ST``
     - none
     - A is written to the word at P\ :sub:`p`; then P\ :sub:`p` steps
   * - 0x2B
     - ``SETP``
     - none
     - address of P\ :sub:`p` = A bits 10:0
   * - 0x2C
     - ``SETB``
     - none
     - base of P\ :sub:`p` = A bits 10:0
   * - 0x2D
     - ``SETL``
     - none
     - length of P\ :sub:`p` = A bits 11:0
   * - 0x2E
     - ``GETP``
     - 1
     - result is the address of P\ :sub:`p`, zero-extended

A step computes n = address + step. With length 0 the new address is n modulo
2,048. Otherwise, if n >= base + length, it is n - length, and if n < base it
is n + length, taken modulo 2,048. The arithmetic is exact for an address
inside the region and a step no larger than the length. Pointer writes and
steps take effect for the next bundle.

Stream, branch, loop and halt operations exist in slot 3 only.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - latency
     - effect
   * - 0x30
     - ``IN``
     - 4
     - result is the input FIFO's head word, which is removed. Empty: 0, and ``IN_EMPTY`` is set
   * - 0x31
     - ``OUT``
     - none
     - A enters the output FIFO with ``tlast`` = bit 0 of the operation. Full: the word is dropped, and ``OUT_FULL`` is set
   * - 0x32
     - ``BR``
     - 
     - branch to bundle ``target`` = bits 8:0 when condition ``cond`` = bits 13:10 holds
   * - 0x33
     - ``LOOP``
     - 
     - loop level ``lv`` = bit 9, end = bits 8:0, body length ``len`` + 1 with ``len`` = bits 14:10, count = A bits 15:0
   * - 0x34
     - ``LOOPI``
     - 
     - as ``LOOP``, with count = bits 25:15
   * - 0x35
     - ``HALT``
     - 
     - stop issuing after the three bundles behind it

Branch conditions:

.. list-table::
   :header-rows: 1

   * - cond
     - taken when
   * - 0
     - always
   * - 1
     - A = 0
   * - 2
     - A /= 0
   * - 3
     - A < 0
   * - 4
     - A >= 0
   * - 5
     - input FIFO empty
   * - 6
     - input FIFO not empty
   * - 7
     - input FIFO not empty and its head word has ``tlast``
   * - 8
     - input FIFO not empty and its head word has no ``tlast``
   * - 9
     - output FIFO full
   * - 10
     - output FIFO not full
   * - 11 to 15
     - never

The stream conditions read the FIFO as it stands at the start of the
branch's first execute cycle, before the ``IN`` or ``OUT`` of the same bundle
and before a word that arrives in that cycle.

Latencies and bypass
~~~~~~~~~~~~~~~~~~~~

Cycles are counted from issue, the first execute cycle (E1) of an operation.
An operation of latency L issued in cycle t puts its result into B(s,0) at
the end of cycle t + L - 1. The result can then be read:

.. list-table::
   :header-rows: 1

   * - issue cycle of the reader
     - where the result is
   * - t + L
     - B(s,0)
   * - t + L + 1
     - B(s,1)
   * - t + L + 2 and later
     - the file, unless the write was dead

A reader issued at t + L + 1 that names the file register gets its old
value.

B(s,0) is loaded only in a cycle in which slot s completes a result, and keeps
its value otherwise. B(s,1) takes the value of B(s,0) in every cycle. A
reader that names B(s,k) gets whatever that register holds in its issue
cycle. There is no hazard check, and the compiler schedules against the
latencies above.

A live write (``dead`` = 0, ``rd`` < ``RF_DEPTH``) is written into the file at
the end of the cycle in which its result is in B(s,0).

Conflicts
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a 4-cycle and a 1-cycle result complete in one slot in one cycle
     - the 4-cycle result enters B(s,0) and, if live, the file. The 1-cycle result is discarded. ``COLLIDE`` is set
   * - four live file writes in one cycle
     - slots 0, 1 and 2 take the three write ports. Slot 3's write is discarded. ``WPORT`` is set
   * - two or three live writes to one register in one cycle
     - among the writes that got a port, the highest slot's value is written
   * - a taken branch and a loop end in one fetch cycle
     - the branch wins, and no loop count is decremented
   * - a ``BR`` or ``HALT`` in the three bundles behind a taken ``BR`` or a ``HALT``
     - it is cancelled. The other operations of those bundles execute
   * - both loop levels end on one bundle
     - the inner level (``lv`` = 1) is served first (see Loops)
   * - a sticky status event in the cycle in which ``CLEAR`` arrives
     - the bit stays set
   * - ``IN`` with the input FIFO empty
     - the result is 0, and ``IN_EMPTY`` is set
   * - ``OUT`` with the output FIFO full (four words at the start of the cycle, even if one leaves in that cycle)
     - the word is dropped, and ``OUT_FULL`` is set
   * - the core and AXI on one data bank in one cycle
     - the core is served, and AXI waits for a free cycle of that bank
   * - the core and AXI on one data word at nearby times
     - the order is free. Each access takes effect whole when it reaches the bank
   * - AXI access to IMEM while the core runs
     - ``SLVERR`` for the whole burst, with no effect on the memory
   * - run requested while an AXI burst to IMEM is open
     - the run waits until that burst ends, and no new IMEM address is accepted meanwhile
   * - AXI read and write bursts both waiting
     - they are served one at a time, alternating
   * - ``ring_capture``, ``ring_shift`` and ``ring_update`` in one ring cycle
     - update copies the chain as it was before the edge, and capture wins over shift

Branches
~~~~~~~~

A taken ``BR`` in slot 3 redirects fetch at the end of its first execute
cycle, so the three bundles behind it always execute, apart from any ``BR`` or
``HALT`` in them, which is cancelled. The ``BR`` operand A is read like any
operand, from the bypass registers or the file.

The cancel rule lets a program wait for a sample in a loop whose body is one
bundle: a ``LOOP`` with ``len`` = 0 around a ``BR`` on condition 6. When the
sample arrives, the three copies of the bundle already behind the taken
branch execute their other operations, and the branch target issues once.
A ``BR`` to itself is no such loop, because its three delay slots run the
bundles that follow it.

Loops
~~~~~

``LOOP`` and ``LOOPI`` at bundle p set up level ``lv`` with the given end,
start = end - ``len`` and the given count, and make it active. The end must be
at least p + 4, because the loop registers are written in the first execute
cycle of the loop operation, and the start must be after p. Bundles between
p and the start run once, ahead of the first pass. A count of 0 or 1 runs the
body once.

Fetch compares the address that it sends to IMEM with the ends of the active
levels. At the end of an active level with count greater than 1, the next
address is that level's start and the count is decremented. At the end with
count 1 or less, the level becomes inactive and fetch goes on to the next
address. The inner level (``lv`` = 1) is checked first. Only when it is not
active at that address, or becomes inactive there, is the outer level checked
at the same address. A loop operation at a level that is still active replaces
it, also when fetch reaches that level's end in the same cycle. In that
cycle fetch still follows the old level, and the new level starts with its
full count.

A taken branch takes priority over both levels. A taken branch whose target
lies outside [start, end] of an active level makes that level inactive.

Halt and run
~~~~~~~~~~~~

The core is either running or halted. Out of reset it is halted. While
halted, nothing issues, fetch is idle and every operation already issued
completes. A ``HALT`` in slot 3 halts the core after the three bundles behind
it have issued. A ring word with ``RUN`` = 0 halts a running core at once:
the bundles not yet issued are discarded, and issued ones complete. In the
cycle after the ``core_clk`` edge at which the core takes such a word, one
more bundle issues and the word's ``CLEAR`` and ``SAT_CLEAR`` act at its end.
Issue stops from the next cycle. A ring word with ``RUN`` = 1 starts a halted
core at ``START``, with both loop levels inactive. It is ignored while the core
runs or still issues the bundles behind a ``HALT``. While an AXI burst to IMEM is open, the start
waits (``RUN_PENDING``) and no new IMEM address is accepted. A waiting start
goes in the cycle after the handshake of the burst's write response or last
read beat. A word with ``RUN`` = 0 cancels a waiting start. ``HALTED`` rises
in the cycle in which the last bundle behind a ``HALT`` issues. Fetch goes on
from bundle 511 to bundle 0.

The status field ``PC`` is the address of the last bundle issued.

Memories and AXI
----------------

.. list-table::
   :header-rows: 1

   * - byte address
     - memory
     - access
   * - 0x0000 to 0x1FFF
     - IMEM, bundle n slot s at 16n + 4s
     - read and write while halted, else ``SLVERR``
   * - 0x2000 to 0x3FFF
     - X, word w at 0x2000 + 4w
     - read and write
   * - 0x4000 to 0x5FFF
     - Y, word w at 0x4000 + 4w
     - read and write
   * - 0x6000 to 0xFFFF
     - none
     - ``DECERR``

X and Y each have four banks, selected by the two low bits of the word
address, so that a sequential stream of core accesses leaves each bank free
in three cycles of four. An AXI beat to a bank waits while the core uses that
bank. A kernel that steps a pointer by 1 in every cycle delays each AXI beat
to that memory by at most 3 cycles. A program that uses one bank in every
cycle holds AXI off that bank for as long as it does so.

The slave takes FIXED, INCR and WRAP bursts of 1 to 256 beats (WRAP: 2, 4, 8
or 16) and transfer sizes of 1, 2 and 4 bytes. ``WSTRB`` is used as given,
so a narrow write changes only its strobed bytes. A narrow read returns the
whole 32-bit word. Write beats are counted from ``AWLEN``, and ``WLAST`` is
not read. A write into IMEM changes
only the 32-bit slot word that it addresses. The response is decided once for
each burst, when its address is accepted:

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - mapped address, core halted or memory X or Y
     - ``OKAY``
     - every beat
   * - IMEM while the core runs
     - ``SLVERR``
     - none, read data 0
   * - a transfer size above 4 bytes, the reserved burst type, or a WRAP length other than 2, 4, 8 or 16
     - ``SLVERR``
     - none, read data 0
   * - address 0x6000 or above, whatever else applies
     - ``DECERR``
     - none, read data 0

A write burst with an error response still takes all its data beats before
``BRESP``. Read and write bursts are served one at a time. Responses carry
the burst's ID. A burst that crosses a memory boundary is outside the AXI
rules and is not supported.

Streams
-------

Each direction has a FIFO of four words with ``tlast``. ``s_axis_tready`` is
high while the input FIFO has room and the core is out of reset. A word
accepted at the end of cycle t can be read by an ``IN`` issued in cycle t + 1.
``OUT`` enters its word at the end of its issue cycle, and ``m_axis_tvalid``
is high from the next cycle. The output FIFO keeps its words while
``m_axis_tready`` is low.

Register ring
-------------

The ring is a chain of four bytes, C0 to C3, clocked by ``ring_clk``.
``ring_din`` enters C0 and ``ring_dout`` is C3. On a rising edge of
``ring_clk``:

- ``ring_shift`` moves every byte one place toward ``ring_dout`` (C0 takes
  ``ring_din``),
- ``ring_capture`` loads the status bytes into the chain,
- ``ring_update`` copies the chain into the control bytes and sends them to
  the core.

To write control, shift in four bytes, C3's first, then assert
``ring_update``. To read status, assert ``ring_capture``, then read
``ring_dout`` and shift three times.

Control bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - bit
     - name
     - function
   * - C0
     - 0
     - ``RUN``
     - 1: start a halted core at ``START``. 0: halt a running core
   * - C0
     - 1
     - ``CLEAR``
     - 1: clear ``COLLIDE``, ``WPORT``, ``IN_EMPTY`` and ``OUT_FULL``
   * - C0
     - 3:2
     - 
     - reserved, write 0
   * - C0
     - 7:4
     - 
     - reserved, write 0. Revision A1 clears the saturation flags with them (see Revision A1)
   * - C1
     - 7:0
     - ``START``\ [7:0]
     - start bundle
   * - C2
     - 0
     - ``START``\ [8]
     - start bundle
   * - C2, C3
     - other
     - 
     - reserved, write 0

Status bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - bit
     - name
     - function
   * - C0
     - 0
     - ``HALTED``
     - the core is halted
   * - C0
     - 1
     - ``COLLIDE``
     - sticky: a 1-cycle result was discarded (see Conflicts)
   * - C0
     - 2
     - ``WPORT``
     - sticky: a fourth file write was discarded
   * - C0
     - 3
     - ``IN_EMPTY``
     - sticky: ``IN`` found the input FIFO empty
   * - C0
     - 7:4
     - 
     - read 0. Revision A1 shows the saturation flags here (see Revision A1)
   * - C1
     - 7:0
     - ``PC``\ [7:0]
     - last bundle issued, 0 after a core reset until a bundle issues
   * - C2
     - 0
     - ``PC``\ [8]
     - last bundle issued, 0 after a core reset until a bundle issues
   * - C2
     - 1
     - ``OUT_FULL``
     - sticky: ``OUT`` found the output FIFO full
   * - C2
     - 2
     - ``RUN_PENDING``
     - a start waits for an IMEM burst to end
   * - C2
     - 7:3
     - 
     - read 0
   * - C3
     - 7:0
     - 
     - read 0

Control reaches the core by a toggle handshake. An update is sent at once if
no word is in transit, and otherwise as soon as the one in transit is
acknowledged, so that the core always ends with the last word written, even
if ``core_clk`` was stopped or slow meanwhile. Updates written while a word is
in transit are merged into one, and the core acts on the last. With both
clocks at speed a word takes effect within 4 ring cycles of its update.
With ``core_clk`` slow or stopped, a word sent at a ``ring_clk`` edge is
taken at the third or fourth ``core_clk`` edge after it, a word held back is
sent at the third or fourth ``ring_clk`` edge after the core takes the one in
transit, and the first status word after a reset is loaded at the fourth or
fifth ``ring_clk`` edge after the fourth ``core_clk`` edge after the port
rises, never before the seventh ``ring_clk`` edge.

Status is sent back the same way, continuously. A capture returns status no
older than 8 ring cycles with ``core_clk`` at speed. The ring side keeps the
last status word through a core reset, except in the case that Resets
describes for revisions A0 and A1. After a ring reset it reads 0 until the
next word arrives, about 4 ring cycles later. An update written while
``core_rst_n`` is low, or before the fourth ``ring_clk`` edge after it rises,
is not sent. Revision A2 takes each status word one ring cycle later (see
Revision A2).

Resets
------

Each reset is asserted by taking its port low and released by taking it high.
Both may be asserted at any time, alone or together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, with ``core_clk`` running
     - the core halts, pipeline, FIFOs, pointers, loops, sticky bits and the AXI slave are cleared, and any open AXI burst is abandoned without a response. Register file, bypass registers, accumulators and memories keep their contents. A store whose issue cycle ends at or before the second ``core_clk`` edge after ``core_rst_n`` falls is written, one whose issue cycle ends at the third edge may or may not be, and later stores are not. Beats of an abandoned AXI write burst may or may not have been written. The ring keeps its chain and control bytes, and nothing is sent to it. The core stays halted until the next ``ring_update`` with ``RUN`` = 1 from the fourth ``ring_clk`` edge after ``core_rst_n`` rises
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - the chain and the control bytes are cleared. Nothing is sent to the core, which keeps running as it was
   * - both
     - the longer of the two
     - both of the above

The core's reset is taken in two steps. Its assertion is synchronized to
``core_clk``. The memory enables are cleared at the third ``core_clk``
edge after ``core_rst_n`` falls, and the rest of the core at the fourth,
so that no memory sees an enable with a changing address. The core runs up
to and including the fourth ``core_clk`` edge after ``core_rst_n`` falls, so
a result due at that edge still enters its bypass register. Until the
fourth ``core_clk`` edge after ``core_rst_n`` falls, the AXI slave still
takes and answers transfers, so a master that shares this reset must ignore
its responses in that window.

Release takes effect at the third ``core_clk`` edge after ``core_rst_n``
rises. Until then the AXI and stream ports accept nothing, and a transfer
offered in the first cycle after the release waits for ``s_axi_awready``,
``s_axi_arready`` or ``s_axis_tready``. ``s_axis_tready`` rises at the
fourth ``core_clk`` edge after ``core_rst_n`` rises, and ``s_axi_awready``
or ``s_axi_arready`` at that edge at the earliest.

The ring reset is asserted at once and released at the third ``ring_clk``
edge after ``ring_rst_n`` rises. The ring master waits 4 ``ring_clk`` cycles
after the release before the next ring command.

Either reset clears both ends of both handshakes, each end released in its
own clock. In the core, the strobe that takes a new control word is a
register that the same reset clears, so that reset skew between the two
ends of a handshake cannot load a control word.

In revisions A0 and A1 the ring side loads a new status word whenever the
synchronized toggle differs from the acknowledge, two registers that the
link reset clears. Their clears arrive up to 0.23 ns apart at the slow
corner (``make reset-arrival`` on the release 1.0 layout). When both hold 1
as the link reset asserts, a ``ring_clk`` edge inside that skew loads
``status_hold_q`` as it stands at that edge. The core's end of the handshake
is cleared at once, and from then on the core reloads ``status_hold_q`` at
every ``core_clk`` edge of the reset, while the core itself runs up to the
fourth edge after ``core_rst_n`` falls. The loaded word is therefore either
the word that the core loaded last before ``core_rst_n`` fell, which may
still have been in transit, or the status of the running core at the first
``core_clk`` edge after the fall, and where that edge and the ring edge
coincide, a mix of bits of the two, which may also have gone metastable.
No word is sent while the core is held in reset, so the ring keeps this
word for the whole reset, and the first word after the release replaces it
at the sixth ``ring_clk`` edge after ``core_rst_n`` rises, with ``core_clk``
at speed. A capture during or just after a core reset can thus return a word
mixed from two core cycles. A ring reset clears the status word as well, so
there the case does not arise. Revision A2 loads from a registered strobe
and keeps the last word that the handshake loaded (see Revision A2).

In ``scan_mode`` both resets are taken straight from their ports.

Revision A1
-----------

Revision A1 is a metal-only respin of the design on this page. It changes
the rounding of MAC results and adds a sticky saturation flag for each slot.
Everything else on this page holds for revision A1 as written.

Rounding
~~~~~~~~

In revision A1 every MAC operation rounds its accumulator half to even
instead of half up. The value is still shifted right arithmetically by 23
bits, then saturated to the signed 24-bit range and sign-extended to 32
bits, and the accumulator itself is still never saturated. Only the carry
that is added at bit 23 changes. Of the 56-bit accumulator, take bit 23 as
the kept bit, bit 22 as the half bit and the OR of bits 21:0 as the sticky
bit. 1 is added at bit 23 when the half bit is 1 and either the sticky bit or
the kept bit is 1.

A value that lies exactly halfway between two results (bits 22:0 are 1
followed by zeros) therefore goes to the even one, and every other value to
the nearer one. The rule is the same for negative accumulators in two's
complement, where the kept bit belongs to the value rounded down. It holds
in both MAC slots and for ``MAC``, ``MSU``, ``MPY`` and ``MOVA`` alike.
Saturation follows the rounding, so a tie just below 2\ :sup:`23` can round
up into saturation.

The table gives the accumulator divided by 2\ :sup:`23`, so that 2.5 stands
for 5 x 2\ :sup:`22`, and ε for bit 0 of the accumulator.

.. list-table::
   :header-rows: 1

   * - accumulator
     - case
     - revision A0
     - revision A1
     - sets ``SAT``
   * - 2.5
     - tie, even kept bit
     - 3
     - 2
     - no
   * - 3.5
     - tie, odd kept bit
     - 4
     - 4
     - no
   * - -2.5
     - tie, odd kept bit (rounded down it is -3)
     - -2
     - -2
     - no
   * - -3.5
     - tie, even kept bit
     - -3
     - -4
     - no
   * - 2.5 + ε
     - just above a tie
     - 3
     - 3
     - no
   * - 3.5 - ε
     - just below a tie
     - 3
     - 3
     - no
   * - -3.5 + ε
     - just above a tie
     - -3
     - -3
     - no
   * - 2.75
     - only bit 21 below the half bit
     - 3
     - 3
     - no
   * - 8,388,606.5
     - tie below the limit, even kept bit
     - 8,388,607
     - 8,388,606
     - no
   * - 8,388,607.5
     - tie that saturates
     - 8,388,607
     - 8,388,607
     - yes
   * - -8,388,608.5
     - tie that rounds up to the limit
     - -8,388,608
     - -8,388,608
     - no
   * - -8,388,609.5
     - tie that saturates
     - -8,388,608
     - -8,388,608
     - yes

Saturation flags
~~~~~~~~~~~~~~~~

Each slot s has a sticky flag ``SAT``\ [s] in the core. It is set when a
result that slot s puts into B(s,0) was clipped by saturation: ``ADDS``,
``SUBS``, ``ADDSI``, ``SUBSI`` and ``SAT24`` in every slot, and in slots 0
and 1 also a MAC operation whose rounded value was saturated. It does not
matter whether the result is also written into the file, so a dead write
sets the flag too. A 1-cycle result that is discarded because a 4-cycle
result completes in the same slot in the same cycle (see Conflicts) does not
set it. The flag is set at the ``core_clk`` edge that loads the result into
B(s,0).

You read the flags in status byte C0 and clear them through control byte
C0. A clear is write-one-to-clear: every control word that reaches the core
with bit 4 + s at 1 clears ``SAT``\ [s], and a bit written 0 leaves its flag.

.. list-table::
   :header-rows: 1

   * - byte
     - bit
     - name
     - function
   * - status C0
     - 4 + s, s = 0 to 3
     - ``SAT``\ [s]
     - sticky: a result of slot s was saturated
   * - control C0
     - 4 + s, s = 0 to 3
     - ``SAT_CLEAR``\ [s]
     - 1: clear ``SAT``\ [s]. 0: leave it

Each flag follows these rules:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a saturated result of slot s
     - ``SAT``\ [s] is set
   * - a control word with ``SAT_CLEAR``\ [s] = 1 reaches the core
     - ``SAT``\ [s] is cleared
   * - a saturation in the ``core_clk`` cycle in which that clear arrives
     - the flag stays set
   * - ``CLEAR`` = 1
     - the flags stay as they are
   * - ``SAT_CLEAR`` bits at 1
     - ``COLLIDE``, ``WPORT``, ``IN_EMPTY`` and ``OUT_FULL`` stay as they are
   * - core reset
     - the flags are cleared. The ring side keeps the last status word until the next one arrives, which then reads the flags as 0
   * - ring reset alone
     - the flags keep their state in the core. Status reads 0 until the next status word arrives, about 4 ring cycles after the release, and from then on shows the flags again

With both clocks at speed, a capture 12 or more ring cycles after the
``ring_update`` that clears a flag reads it cleared, unless a saturation has
set it again since. A saturation is visible to a capture 8 or more ring
cycles after it. These follow from the 4 ring cycles that a control word
takes and the 8 ring cycles by which status may lag (see Register ring).

Note that updates merged while a word is in transit act as the last word
written, as they do for ``CLEAR``. A clear written while an earlier word is
in transit is lost if an update with the bit at 0 follows before that word
is acknowledged, because the two are merged. Keep
the bit at 1 in the updates that follow until you have read the flag as
cleared, or write the bit at 0 only after that.

Revision A2
-----------

Revision A2 is a metal-only respin of revision A1. It changes only the ring
side of the status handshake, so that no reset can load a status word, and
keeps everything that the Revision A1 section states except the figures that
this section restates. The ports, the ring's commands and bytes, and the
control handshake are those of revisions A0 and A1, and A2 is
pin-compatible with both.

Status handshake
~~~~~~~~~~~~~~~~

The core side is that of revisions A0 and A1: when the acknowledge that it
synchronizes equals its toggle, it loads ``status_hold_q`` with the current
status and flips the toggle. The ring side has three registers in
``ring_clk``, all cleared by the ring's link reset (``ring_link_reset_n``):

- ``status_taken_q`` takes the synchronized toggle,
- ``status_strobe_q`` is set when the synchronized toggle differs from
  ``status_taken_q``, and is the load enable of ``ring_status_q``: while it
  is 0, ``ring_status_q`` holds,
- ``status_seen_q`` takes ``status_taken_q`` and is the acknowledge that the
  core synchronizes, as in revisions A0 and A1.

A toggle is synchronized at the second ``ring_clk`` edge after it. At the
third, ``status_taken_q`` follows it and ``status_strobe_q`` is set. At the
fourth, ``ring_status_q`` loads the word and ``status_seen_q`` flips, so the
word and its acknowledge leave at the same edge, and ``status_strobe_q``
falls again. Each word is loaded exactly once, and the core cannot replace
``status_hold_q`` before the edge that loads it.

.. list-table::
   :header-rows: 1

   * - figure, with both clocks at speed
     - revisions A0 and A1
     - revision A2
   * - from a status toggle to ``ring_status_q`` and to the acknowledge
     - third ``ring_clk`` edge
     - fourth ``ring_clk`` edge
   * - the oldest status that a capture returns
     - 8 ring cycles
     - 10 ring cycles
   * - first status word after a reset, counted in ``ring_clk`` edges after ``ring_rst_n`` or ``core_rst_n`` rises
     - sixth edge
     - seventh edge
   * - a ring reset alone: status reads 0 until the first word arrives, counted from the ring reset's release at the third edge
     - 3 ring cycles (stated as about 4 above)
     - 4 ring cycles
   * - a capture reads a saturation flag cleared, after the ``ring_update`` that clears it
     - 12 or more ring cycles
     - 14 or more ring cycles
   * - a saturation is visible to a capture
     - 8 or more ring cycles after it
     - 10 or more ring cycles after it

The age follows as for revisions A0 and A1: a word leaves the core at most
one leg of the handshake before it is loaded, and stays until the next word,
one round trip later, so each of the two legs that bound it takes one ring
cycle more. The flag figures add the 4 ring cycles of a control word to the
status age. The release figures count the 3 edges of the ring's reset
release and then the handshake's latency.

Resets in revision A2
~~~~~~~~~~~~~~~~~~~~~

The load enable of ``ring_status_q`` is the output of ``status_strobe_q``,
which the link reset clears to 0, the value that holds ``ring_status_q``.
However the clears of the ring side's flops are skewed, a ``ring_clk`` edge
inside the skew can at most set ``status_strobe_q`` until its own clear
arrives, and that clear holds it at 0 for the rest of the reset. No
assertion of the link reset therefore loads a word.

The clears take time to arrive, and a word whose strobe is already set when
``core_rst_n`` falls is held back only if the cleared strobe reaches the
data pins of ``ring_status_q`` before the next ``ring_clk`` edge. From the
core side's clear on, ``status_hold_q`` also reloads the core's status at
every ``core_clk`` edge. What that ring edge leaves in ``ring_status_q``
therefore depends on how long before it ``core_rst_n`` falls at the ports
(the lead):

.. list-table::
   :header-rows: 1

   * - lead before the ``ring_clk`` edge
     - ``ring_status_q`` after the edge, until the first word after the release
   * - 4.5 ns or more
     - the last word loaded before the reset
   * - less than 0.85 ns
     - the word in flight, whole
   * - from 0.85 ns to 4.5 ns
     - not defined. Each bit can keep the last word's value, take the word in flight's, or, where a ``core_clk`` edge falls inside the lead, take the core's status at that edge, and a bit whose enable changes at the edge can settle to either value

The 4.5 ns is set by the path from ``core_rst_n`` through the ring side's
link reset synchronizer, ``status_strobe_q`` and its inverters to the data
pin of ``ring_status_q[14]``, 4.452 ns at the slow corner with sign-off's
derate and uncertainty. The 0.85 ns is the earliest such arrival, at the
fast corner with the same margins. Both hold at every corner. The record of
the simulation with delays gives the paths and a sweep of the lead at both
corners. To keep the last word through a core reset, assert ``core_rst_n``
at any time except the last 4.5 ns before a ``ring_clk`` rising edge, for
example from logic clocked on the falling edge of ``ring_clk``. In the table
below, a reset asserted before an edge means one that falls at least 4.5 ns
before it.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the status handshake
   * - ``core_rst_n`` alone
     - both ends and the strobe are cleared. ``ring_status_q`` keeps the last word that the handshake loaded, for the whole reset. A word whose strobe was not yet set, or was set but not yet loaded, when the reset asserted is not loaded. The first word after the release is loaded at the seventh ``ring_clk`` edge after ``core_rst_n`` rises, and shows the core as it stands after its reset
   * - ``ring_rst_n`` alone
     - the chain, the control bytes and ``ring_status_q`` are cleared, and both ends of the handshake and the strobe with them. The core keeps running. Status reads 0 until the first word after the release, loaded at the seventh ``ring_clk`` edge after ``ring_rst_n`` rises
   * - both
     - both of the above. Status reads 0 until the first word after the later release, loaded at the seventh ``ring_clk`` edge after the later of the two ports rises

The ring master's rules after a release are unchanged: a ring command may
follow 4 ``ring_clk`` cycles after the ring reset's release. In revision A2
that first command falls on the seventh edge, the edge that loads the first
word, so a capture there still reads 0 (or, after a core reset alone, the
word held through the reset). Capture one ring cycle later to read the first
word after the release. After a core reset that word shows the core halted,
with its sticky bits and saturation flags cleared.

Design choice
~~~~~~~~~~~~~

The strobe is registered between the compare and the load, and a second new
flop, ``status_taken_q``, stands ahead of ``status_seen_q``, so that the
acknowledge still leaves at the edge that loads the word, one edge after
the strobe is set. Registering the strobe alone would let ``status_seen_q``
acknowledge a word one edge before it is loaded, and the core could then
replace ``status_hold_q`` first. Keeping ``status_seen_q`` as the
acknowledge keeps the crossing into the core on the same register in all
three revisions. The change costs one ring cycle in each status word, which
the figures above give. In the layout the two flops are spare ``ring_clk``
flops of the ring's spare clusters; the spare flop clears to 0 and the
existing compare gives 1 for hold, so the strobe passes through a spare
inverter on each side of its flop, and the new flops' clears come from the
link reset through a pair of spare inverters, which keeps that net within the
fanout limit of 8.

Revision B0
-----------

Revision B0 is a full-layer revision with the function, ports and outline
of revision A2. The Revision A1 and Revision A2 sections hold for B0 as
written, apart from the three changes below. Nothing else that you can see
at the ports or in the ring's bytes changes, and the figures of the status
handshake are A2's.

Status at a core reset
~~~~~~~~~~~~~~~~~~~~~~

The reset structure of revision A2 stays for the status handshake. Either
port clears both ends of that handshake and the strobe, each end is released
in its own clock, and
the minimum reset lengths are those of the Resets section. B0 changes how
``ring_status_q`` takes a word and when ``status_hold_q`` may reload:

- ``ring_status_q`` and its saturation flags are clocked through a clock
  gate whose enable is ``status_strobe_q``. The gate's latch samples the
  strobe once for every bit, so a ``ring_clk`` edge either loads the whole
  word or keeps the whole word.
- ``status_hold_q`` loads only while the core link reset is released. The
  reset synchronizer's flop falls ahead of the handshake's compare, so from
  the assertion of ``core_rst_n`` on the word in flight stays as it was sent,
  and the core's status in reset never reaches the holding register.

What the first ``ring_clk`` edge after a core reset leaves in
``ring_status_q`` therefore depends on how long before it ``core_rst_n``
falls (the lead), where the strobe is set at that edge:

.. list-table::
   :header-rows: 1

   * - lead before the ``ring_clk`` edge
     - ``ring_status_q`` after the edge, until the first word after the release
   * - 4.5 ns or more
     - the last word loaded before the reset
   * - less than 4.5 ns
     - either the last word loaded before the reset or the word in flight, whole. The shorter the lead, the more likely the word in flight

No lead leaves a mix of the two words, an unknown bit, or the core's status
in reset. Where the strobe is not set at that edge, no word was in flight
and the last word stays. The 4.5 ns is A2's bound and holds at every
corner. The own checks and the simulation with delays in the run records
show these outcomes on the RTL and on the final netlist. The table of
resets in the Revision A2 section holds for B0 as written, with "a reset
asserted before an edge" read as above.

A ring reset with ``core_clk`` stopped or slow sends nothing to the core, as
in revision A2, and the core does not run an old control word again when
its clock returns.

Control at a reset
~~~~~~~~~~~~~~~~~~

Either port still clears both ends of the control handshake, and each end is
still released at the third edge of its own clock after the port rises. The
ring end is cleared at once, as in revision A2, with ``ring_clk`` stopped
too. The core end now takes the assertion at the first ``core_clk`` edge
after the port falls, or, with ``core_clk`` stopped, at its first edge after
it returns. A reset synchronizer holds the assertion at once, and its last
register, which has no clear, takes it at that edge, so that every control
register of the core end is cleared just after one edge. No edge therefore
sees a control word partly cleared:

- a word that the core end took before that edge acts whole at it,
- a word that the core end takes at that edge is cleared before the core
  acts on it.

A ring reset thus leaves a running core running, and leaves a halted core
either halted or started at ``START``, whatever the lead of ``ring_rst_n``
before the edge at which the core acts on a word. The same holds at a core
reset up to the edge at which the core's own reset takes effect. After a
core reset the core stays halted until the next ``ring_update`` with ``RUN``
= 1 from the fourth ``ring_clk`` edge after ``core_rst_n`` rises, whether
``ring_clk`` runs, runs slowly or is stopped during and after the reset.

IMEM reads
~~~~~~~~~~

In revision B0 fetch reads IMEM only when the bundle can have changed: on the
first fetch after every start, and whenever the fetch address differs from
the previous fetch address. In every other cycle both IMEM macros are left
disabled, and they hold their output, which the bundle register takes as
before. A one-bundle loop, such as a loop that waits for a sample or a
filter kernel whose body is one bundle, reads its bundle once.

AXI reads and writes of IMEM are served only while the core is halted, and
they change the macros' outputs. The first fetch after every start therefore
reads IMEM even where its address equals the last one fetched before the
halt. Programs see no difference from revision A2.

