=========
Interface
=========

kura-fcrx has two AXI4-Stream ports for samples, a valid/ready port for timing errors and an AXI4-Lite slave for
configuration. The top is ``kura_fcrx`` with one parameter, NUM_CONTEXTS (8 to 32, default 16), which sets the number
of subband contexts and of users. Two products are built from it:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Cell
     - NUM_CONTEXTS
     - Top
   * - kura_fcrx
     - 16
     - ``kura_fcrx`` with the default
   * - kura_fcrx_c32
     - 32
     - ``kura_fcrx_c32``, with the ports of kura_fcrx and no parameter, holds one kura_fcrx with NUM_CONTEXTS = 32

The ports are the same in both. Where the context count shows at the ports, this chapter gives the behavior at 16 and
at 32. Everything here is seen at the ports. The arithmetic behind each output sample is
in the Arithmetic chapter, and clocks, resets and modes are derived in the Design plan.


Ports
=====

The reset value is the value that an output takes while its domain is in reset. "Not reset" marks data that is
qualified by a valid signal.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 12 45 14

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset value
   * - core_clk
     - in
     - 1
     -
     - Core clock, 0.9 ns (1.11 GHz) in both products, 10 ns in shift
     -
   * - axil_clk
     - in
     - 1
     -
     - AXI4-Lite clock, 1.8 ns (556 MHz) in both products, 10 ns in shift, from the same source as core_clk with rising edges aligned
     -
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Core domain reset, active low, at least 16 core_clk cycles
     -
   * - axil_rst_n
     - in
     - 1
     - asynchronous
     - AXI4-Lite engine reset, active low, at least 8 axil_clk cycles
     -
   * - s_axis_tdata
     - in
     - 32
     - core_clk
     - Ingress sample, Q in bits 31:16 and I in bits 15:0
     -
   * - s_axis_tvalid
     - in
     - 1
     - core_clk
     - Ingress beat valid
     -
   * - s_axis_tlast
     - in
     - 1
     - core_clk
     - Set with every antenna 3 sample
     -
   * - s_axis_tready
     - out
     - 1
     - core_clk
     - Ingress beat accepted
     - 0
   * - m_axis_tdata
     - out
     - 32
     - core_clk
     - Kept time sample of a subband, Q in bits 31:16 and I in bits 15:0
     - not reset
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - Egress beat valid
     - 0
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - Last beat of a subband
     - not reset
   * - m_axis_tuser
     - out
     - 7
     - core_clk
     - Antenna in bits 6:5, context in bits 4:0
     - not reset
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - Egress beat taken
     -
   * - err_data
     - in
     - 24
     - core_clk
     - User in bits 23:19, bits 18:16 ignored, signed error in bits 15:0
     -
   * - err_valid
     - in
     - 1
     - core_clk
     - Error word valid
     -
   * - err_ready
     - out
     - 1
     - core_clk
     - High whenever the core domain is out of reset
     - 0
   * - s_axil_awaddr
     - in
     - 12
     - axil_clk
     - Write byte address
     -
   * - s_axil_awvalid
     - in
     - 1
     - axil_clk
     - Write address valid
     -
   * - s_axil_awready
     - out
     - 1
     - axil_clk
     - Write address accepted
     - 0
   * - s_axil_wdata
     - in
     - 32
     - axil_clk
     - Write data
     -
   * - s_axil_wstrb
     - in
     - 4
     - axil_clk
     - Write strobes (see AXI4-Lite)
     -
   * - s_axil_wvalid
     - in
     - 1
     - axil_clk
     - Write data valid
     -
   * - s_axil_wready
     - out
     - 1
     - axil_clk
     - Write data accepted
     - 0
   * - s_axil_bresp
     - out
     - 2
     - axil_clk
     - Write response, OKAY (0) or SLVERR (2)
     - not reset
   * - s_axil_bvalid
     - out
     - 1
     - axil_clk
     - Write response valid
     - 0
   * - s_axil_bready
     - in
     - 1
     - axil_clk
     - Write response taken
     -
   * - s_axil_araddr
     - in
     - 12
     - axil_clk
     - Read byte address
     -
   * - s_axil_arvalid
     - in
     - 1
     - axil_clk
     - Read address valid
     -
   * - s_axil_arready
     - out
     - 1
     - axil_clk
     - Read address accepted
     - 0
   * - s_axil_rdata
     - out
     - 32
     - axil_clk
     - Read data
     - not reset
   * - s_axil_rresp
     - out
     - 2
     - axil_clk
     - Read response, OKAY (0) or SLVERR (2)
     - not reset
   * - s_axil_rvalid
     - out
     - 1
     - axil_clk
     - Read data valid
     - 0
   * - s_axil_rready
     - in
     - 1
     - axil_clk
     - Read data taken
     -
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate (0 in func)
     -
   * - test_mode
     - in
     - 1
     -
     - Bypasses the reset synchronizers so that the reset ports act directly (0 in func)
     -
   * - scan_in
     - in
     - 16
     - chain's clock
     - Scan chain inputs, chain 0 on axil_clk, chains 1 to 15 on core_clk
     -
   * - scan_out
     - out
     - 16
     - chain's clock
     - Scan chain outputs
     - last flop of each chain

The s_axis\_ and m_axis\_ ports have no tkeep, tstrb or tid, and the AXI4-Lite port has no prot signals.


Ingress
=======

Each beat is one sample of one antenna, and the beats carry antennas 0, 1, 2 and 3 in turn. s_axis_tlast is set with
every antenna 3 beat and with no other.

After a core reset the block accepts and discards every beat up to and including the first one with s_axis_tlast.
The next beat is antenna 0, sample 0, and from there the antenna is counted, never taken from s_axis_tlast. A
s_axis_tlast on another antenna, or an antenna 3 beat without it, is flagged (see Collisions and errors).

s_axis_tready is low during a core reset and while an antenna's buffer is full, which happens only under egress
back-pressure or when the ingress runs faster than 384 samples per 512 core_clk cycles (833 Msps at 0.9 ns).


Egress
======

Blocks leave in the order that they enter the FFT, (j, a) with antenna a varying fastest. Within a block, every
enabled active context leaves in ascending context number, and nothing leaves for a block with no enabled context.
A context of L bins (16 or 32) gives the time samples n = L/4 to L-1 of its short IFFT in natural order, which is 24
beats for 32 bins and 12 beats for 16 bins.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - m_axis_tdata
     - y[n], Q in bits 31:16 and I in bits 15:0
   * - m_axis_tlast
     - 1 on n = L-1
   * - m_axis_tuser[6:5]
     - Antenna of the block
   * - m_axis_tuser[4:0]
     - Context number

Antenna a's first block after a core reset starts at sample 96a - 128, and samples with negative numbers are zero.
The Design plan, section Blocks and throughput, gives the grid.


Timing error port
=================

err_ready is high whenever the core domain is out of reset, so the port never pushes back. Each accepted word
updates the loop of the user in err_data[23:19] with the signed error in err_data[15:0], as the Arithmetic chapter
gives under loop arithmetic, and that user's delay then steers the rotator of every subband with that user.


AXI4-Lite
=========

Addresses are 12-bit byte addresses of 32-bit registers. Address bits 1:0 are ignored. The engine serves one request
at a time. Write address and write data can arrive in either order or together. A write with s_axil_wstrb = 0 to a
mapped address has no effect and is answered OKAY, also while COMMIT_PENDING or WINDOW_PENDING is set. To an unmapped
address it is answered SLVERR. Any other strobe pattern writes the whole register.

Each channel holds one beat. s_axil_awready, s_axil_wready and s_axil_arready fall at the edge that takes their
channel's beat and rise again at the edge that takes the response to it (s_axil_bready with s_axil_bvalid for a write,
s_axil_rready with s_axil_rvalid for a read), so a ready is high whenever its channel is free and neither domain is
in reset.

The engine passes a request to the core domain at the first axil_clk edge at which it holds the whole request and
has no other one open, and takes the core's answer two axil_clk edges later, at edge E. s_axil_bvalid or
s_axil_rvalid rises just after E. A request stays open until the edge that takes its response, so E is the third
axil_clk edge after the later of the edge that takes the request's last beat and the edge that takes the previous
response.

A read of an address that is not in the register table returns 0 with SLVERR, and a write to it has no effect and is
answered SLVERR. Context and loop addresses are mapped only for c and u below NUM_CONTEXTS, and the WINDOW page (0x400
to 0x5FC) is mapped whole. A write to a read-only register has no effect and is answered OKAY. Bits that a register
does not list read as 0, and writes to them have no effect.

The pages that hold one word per context or user are mapped as below. At 32 the loop pages are fully mapped and
hold no unmapped word, so the first unmapped context addresses are those past the two context pages.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Page
     - Mapped at 16 contexts (first unmapped)
     - Mapped at 32 contexts (first unmapped)
   * - CONTEXT_SHADOW, 0x100 to 0x1FC
     - 0x100 to 0x13C (0x140)
     - 0x100 to 0x17C (0x180)
   * - CONTEXT_ACTIVE, 0x200 to 0x2FC
     - 0x200 to 0x23C (0x240)
     - 0x200 to 0x27C (0x280)
   * - LOOP_DELAY, 0x300 to 0x37C
     - 0x300 to 0x33C (0x340)
     - all
   * - LOOP_FREQ, 0x380 to 0x3FC
     - 0x380 to 0x3BC (0x3C0)
     - all


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 14 18 13 41 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ID
     - RO
     - 0x46435258 ("FCRX")
     - 0x46435258
   * - 0x004
     - CONTROL
     - WO, reads 0
     - [0] COMMIT, writing 1 requests a commit
     - 0
   * - 0x008
     - STATUS
     - RO and W1C
     - [0] COMMIT_PENDING (RO), [1] COMMIT_REFUSED (W1C), [2] WINDOW_PENDING (RO), [3] TLAST_ERROR (W1C), [4] STALLED (RO, run low)
     - 0
   * - 0x00C
     - ERR_DROPPED
     - RO, a write clears
     - [15:0] saturating count of error words for users at or above NUM_CONTEXTS
     - 0
   * - 0x010
     - LOOP_GAIN
     - RW
     - [3:0] kp_shift, [11:8] ki_shift
     - 0x00000804
   * - 0x014
     - CONFIG
     - RO
     - [5:0] NUM_CONTEXTS, 16 on kura_fcrx and 32 on kura_fcrx_c32
     - NUM_CONTEXTS
   * - 0x018
     - TLAST_ERRORS
     - RO, a write clears
     - [15:0] saturating count of misplaced s_axis_tlast
     - 0
   * - 0x01C
     - BLOCKS
     - RO
     - [31:0] blocks that have passed the extractor, with or without an enabled context, wrapping
     - 0
   * - 0x020
     - BIN_TOTAL
     - RO
     - [10:0] bins of the enabled shadow contexts (16 or 32 each)
     - 0
   * - 0x100 + 4c
     - CONTEXT_SHADOW[c]
     - RW
     - [0] enable, [1] size32 (1 for 32 bins, 0 for 16), [3:2] shape, [8:4] user, [24:16] first_bin
     - 0
   * - 0x200 + 4c
     - CONTEXT_ACTIVE[c]
     - RO
     - Same fields as CONTEXT_SHADOW[c]
     - 0
   * - 0x300 + 4u
     - LOOP_DELAY[u]
     - RW
     - A read returns delay(u), 13 bits sign-extended. A write sets D = SATD(wdata[12:0] signed x 2\ :sup:`11`) and F = 0
     - 0
   * - 0x380 + 4u
     - LOOP_FREQ[u]
     - RO
     - F of user u, 24 bits sign-extended
     - 0
   * - 0x400 + 4(32s + l)
     - WINDOW[s][l]
     - RW
     - [11:0] weight of shape s (0 to 3) at bin l (0 to 31)
     - not reset

LOOP_GAIN resets to kp_shift = 4 and ki_shift = 8. A 16-bin subband uses weights l = 0 to 15 of its shape. Its bins
are first_bin + l modulo 512, so a subband can wrap past bin 511. The user field of an enabled context must be below
NUM_CONTEXTS. D, F, SATD and delay(u) are defined in the Arithmetic chapter. The window table has no reset, so you
must write every weight of a shape before an enabled context uses it.

Commit
------

Writing 1 to CONTROL.COMMIT asks for the shadow contexts to become active. If BIN_TOTAL is over 512 the commit is
refused (see Collisions and errors). Sixteen contexts of at most 32 bins hold at most 512 bins, so kura_fcrx never
refuses a commit, and only kura_fcrx_c32 can. Otherwise COMMIT_PENDING is set, and the shadow copy moves to the
active copy at the next block boundary (see Window writes), or at once if the extractor is idle (no block being
extracted and none waiting in the bin buffer; a block still in the framer or the long FFT is not waiting).
COMMIT_PENDING then clears. Every subband of a block therefore uses one configuration.

Window writes
-------------

A WINDOW write with strobes goes to a one-entry buffer and sets WINDOW_PENDING. The engine passes the request at
axil_clk edge P, the core domain takes it at the next core_clk edge T, and the engine takes the answer at E, three
core_clk edges after T (see AXI4-Lite). The buffer is applied to the table at the later of E and the next block
boundary. A block boundary is the edge at which the extractor claims the block, four cycles before its first bin read,
which is 90 cycles before its first egress beat with no stall (a stall can only lengthen this). A commit or WINDOW
write taken at T reaches the first block whose boundary is at T + 1 or later. While the extractor is idle (no block
being extracted and none waiting in the bin buffer; a block still in the framer or the long FFT is not waiting), every
edge is a boundary. A boundary at T + 1 or T + 2 is remembered, and the buffer is then applied at E, still before the
first weight load of the block that the extractor has claimed (the Design plan, section ECO 2, gives the cycles).
WINDOW_PENDING clears when the buffer is applied. A read of WINDOW returns the table, not the buffer. To change a
shape that is in use, write an unused shape and commit contexts that point to it.

In functional mode a WINDOW write answered OKAY is in the table once the core is out of reset, and a WINDOW write
answered SLVERR never reaches it, whatever the reset's timing (see Resets at the ports). A buffer still waiting at
the first edge at which the core domain's synchronized reset is low is applied at that edge if its write was answered
OKAY, and dropped otherwise. In test mode the reset ports act on the ports directly and this rule is not given.
Release 2.1 and earlier could write the table for a request answered SLVERR and lose a waiting one answered OKAY.


Collisions and errors
=====================

Where two requests can meet on one address or resource, the outcome is fixed as below, or the order is stated as
free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An AXI4-Lite read and write of one register are both waiting
     - The write is served first, so the read returns the value after the write.
   * - A LOOP_DELAY[u] write meets an error word for user u
     - The write is applied in one core cycle. Words for u still in the update pipeline in that cycle are discarded,
       neither written back nor forwarded. Words accepted later start from the written value. An extraction that
       samples the delay in that cycle gets the old or the written value, and the order is free.
   * - A LOOP_GAIN write meets error words in the update pipeline
     - The words in the pipeline use the old or the new shifts, and the order is free. Later words use the new ones.
   * - A CONTEXT_SHADOW write with strobes while COMMIT_PENDING = 1
     - No effect, answered SLVERR at once.
   * - A COMMIT while COMMIT_PENDING = 1
     - No effect, answered OKAY.
   * - A commit of more than 512 bins (BIN_TOTAL over 512)
     - Refused. COMMIT_REFUSED is set, nothing else changes, and the write is answered OKAY.
   * - A WINDOW write while a block is being extracted
     - Held in the buffer and applied between blocks, as under Window writes.
   * - A WINDOW write with strobes while WINDOW_PENDING = 1
     - No effect, answered SLVERR.
   * - An error word accepted 0 to 8 cycles before a subband of that user starts
     - A subband starts in the cycle of its first bin read. The extractor samples the user's delay as the
       subband's record leaves the window multiply. A word steers every subband of its user whose delay is sampled
       at least 4 cycles after the word is accepted, and no other. With no stall between a subband's first bin read
       and its sample, the sample comes four cycles after the read, so a word accepted in cycle t steers every
       extraction of that user that starts in cycle t or later and none that starts earlier. Stalled cycles there
       move the sample later, so a word can also steer a subband that started before it. The requirement is t+8.
   * - Error words for one user in consecutive cycles
     - Applied in order. Each word builds on the result of the one before, through forwarding.
   * - An error word for a user at or above NUM_CONTEXTS
     - Accepted, dropped and counted in ERR_DROPPED. The user field has 5 bits, so this happens only on kura_fcrx
       (users 16 to 31). On kura_fcrx_c32 every word steers a loop and ERR_DROPPED stays 0.
   * - The block read and an ingress write of one framer SRAM
     - Never in one cycle. The block read takes every second cycle, and a write takes the next free cycle, at most
       one cycle late. A write never overwrites a sample that a waiting or running block still needs, because
       s_axis_tready falls first.
   * - s_axis_tlast on an antenna other than 3, or an antenna 3 beat without it
     - STATUS.TLAST_ERROR is set and TLAST_ERRORS counts the beat. The beat is stored as the counted antenna, and the
       framer does not realign.
   * - A clear of ERR_DROPPED or TLAST_ERRORS in the cycle of a new count, or a W1C of TLAST_ERROR in the cycle of a new error
     - The order is free. The count reads 0 or 1 afterwards, and the flag reads 0 or 1.
   * - Egress back-pressure (m_axis_tready low)
     - The whole datapath stalls and STATUS.STALLED is set. No sample is lost or repeated. Ingress continues until an
       antenna's buffer is full and then s_axis_tready falls. The timing loops, the error port and the registers keep
       running.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each ready output, m_axis_tvalid and the two
AXI4-Lite response valids fall from registers at an edge of their own clock. A reset asserted between edges A0 and
A1 of its domain's clock lowers them just after A2, and the logic behind them is reset at A3. A transfer taken at A1
or A2 while a port was still high belongs to the traffic that the reset clears. In test mode the reset ports act on
the ports directly. With a reset released between edges R0 and R1 of its domain's clock, s_axis_tready and err_ready
rise just after the fifth core_clk edge (R5) of a core reset's release; the AXI4-Lite readies rise at the first
axil_clk edge at or after that core_clk edge after a core reset, and just after the fifth axil_clk edge after an axil
reset.

Release 1.0 lowered these outputs at the assertion itself, before any clock edge, through a gate on the
synchronizer's asynchronously cleared output. Its Liberty models carry no arc for that path (see the Integration
notes, section Resets).

A core reset asserted between core_clk edges C0 and C1 reaches the AXI4-Lite engine at the first axil_clk edge
after C2, because the core domain's rst_n_sync falls just after C2. At that edge s_axil_awready, s_axil_wready and
s_axil_arready fall. The response to a request then depends only on its edge E (see AXI4-Lite):

* If E is C2 or an earlier edge, the request is answered as without the reset, so a read returns its data with
  OKAY. This is the case when the reset is asserted after the axil_clk edge before E.
* If E comes after C2, the request is answered SLVERR, and a read returns 0. This holds for a request that is waiting
  on the core domain when the engine sees the reset, and for every request taken up to the edge at which the
  readies fall. A request that the core domain is serving is answered at the first axil_clk edge after C2, if that
  comes before E, else at E. A request passed at P = C1 is therefore answered at C3.

The window table has no reset, so a WINDOW write near a core reset ends as below. T is the core_clk edge that takes
the write, and the core domain takes no request after C2.

.. list-table::
   :header-rows: 1

   * - Take T
     - Answer
     - Table after the reset
   * - C-1 or earlier
     - OKAY at E = T + 3, at C2 or earlier
     - Holds the write. It is applied at E if a block boundary came from T + 1 to E, else at the next boundary, or at
       C3 if it is still waiting then.
   * - C0
     - SLVERR at E = C3
     - Unchanged by the write
   * - C1
     - SLVERR at E = C4
     - Unchanged by the write
   * - C2
     - SLVERR at C3 (T + 1)
     - Unchanged by the write

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - State afterwards
   * - core_rst_n alone
     - s_axis_tready, err_ready and m_axis_tvalid low. s_axil_awready, s_axil_wready and s_axil_arready low. A request
       whose edge E comes after C2 is answered SLVERR. A write whose address or data alone was taken before the
       reset waits for the other half, and is served as usual once that is taken after the reset.
     - Datapath empty, framer waiting for its first s_axis_tlast, contexts, loops and registers at their reset
       values. The window table keeps its weights and holds exactly the WINDOW writes answered OKAY, as tabled
       above.
   * - axil_rst_n alone
     - s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid and s_axil_rvalid low. The streams and the error
       port carry on.
     - AXI4-Lite engine idle. A request that the core domain had taken completes there and its response is lost, so
       a WINDOW write that it had taken reaches the table as without the reset. The reset itself starts no register
       access.
   * - Both together
     - As for each reset alone.
     - As for core_rst_n alone. A WINDOW write taken at C-1 or earlier is in the table and one taken at C0 to C2 is
       not, whether or not its response is lost to the AXI4-Lite reset.

The Design plan, section Resets, gives how each reset reaches its logic and how its minimum length is derived.


Timing constants
================

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - EXTRACT_TO_EGRESS
     - 82
     - core_clk cycles from the cycle in which the extractor samples a subband's user delay to its first egress
       beat, with no stall
   * - FFT_LATENCY
     - 538
     - core_clk cycles from sample 0 of a block entering the FFT to the FFT's output position 0, with no stall

A subband's first bin read comes 86 cycles before its first egress beat: 15 cycles to the rotator's output (5
through the read and the window multiply, 10 through the rotator) and 71 through the short IFFT, its reorder and the
egress register. The user's delay is sampled 4 cycles after the first bin read, which is EXTRACT_TO_EGRESS cycles
before the first egress beat, as in release 1.1. FFT_LATENCY includes the corner register at the FFT's input and one
cycle for each of the four split twiddle multipliers (533 in release 1.1). Stalled cycles add to both figures one
for one.
