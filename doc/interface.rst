==============================
Kilmar-CSS interface
==============================

1 Ports
=======

Every data port is registered at the boundary. Table 1 gives the ports.

.. table:: Table 1. Ports

   ======================  ====  =====  ============  ==============================================================
   Port                    Dir   Width  Clock         Function
   ======================  ====  =====  ============  ==============================================================
   ``clk_sample``          in    1                    sample clock, 128 MHz
   ``clk_fabric``          in    1                    fabric clock, 100 MHz, asynchronous to ``clk_sample``
   ``rst_sample_n``        in    1      async         reset of the sample domain, active low
   ``rst_fabric_n``        in    1      async         reset of the fabric domain, active low
   ``smp_valid``           in    1      clk_sample    sample valid
   ``smp_i``               in    16     clk_sample    in-phase sample, two's complement
   ``smp_q``               in    16     clk_sample    quadrature sample, two's complement
   ``smp_pps``             in    1      clk_sample    the sample is aligned to the second (sampled with ``smp_valid``)
   ``ahb_hsel``            in    1      clk_fabric    AHB-Lite slave select
   ``ahb_haddr``           in    12     clk_fabric    byte address
   ``ahb_htrans``          in    2      clk_fabric    transfer type
   ``ahb_hwrite``          in    1      clk_fabric    write
   ``ahb_hsize``           in    3      clk_fabric    transfer size (only 2, a word, is served)
   ``ahb_hburst``          in    3      clk_fabric    burst type (not used)
   ``ahb_hprot``           in    4      clk_fabric    protection (not used)
   ``ahb_hwdata``          in    32     clk_fabric    write data
   ``ahb_hready``          in    1      clk_fabric    the previous transfer has ended
   ``ahb_hrdata``          out   32     clk_fabric    read data
   ``ahb_hreadyout``       out   1      clk_fabric    the transfer ends in this cycle
   ``ahb_hresp``           out   1      clk_fabric    ERROR response
   ``irq``                 out   1      clk_fabric    interrupt, active high, registered
   ``scan_en``             in    1      both          scan shift enable
   ``scan_mode``           in    1      both          test mode: clock gates open, reset synchronizers bypassed
   ``scan_in``             in    32     both          scan chain inputs
   ``scan_out``            out   32     both          scan chain outputs
   ======================  ====  =====  ============  ==============================================================

2 Sample port
=============

``smp_i``, ``smp_q`` and ``smp_pps`` are sampled on the rising edge of ``clk_sample`` where ``smp_valid`` is high. Samples must be at least four clocks apart (32 MS/s at 128 MHz). A valid sooner than four clocks after the last accepted sample is an overrun: it is dropped and counted in ``OVERRUN_COUNT``. While the sample domain is in reset, the port accepts nothing.

3 AHB-Lite slave
================

The slave serves single word transfers (``ahb_hsize = 2``) at word-aligned addresses. Bursts are served as a sequence of single transfers. An IDLE or BUSY transfer gets a zero-wait OKAY response. Every other access ends with the two-cycle ERROR response: a size other than a word, an unaligned address, an address not in Table 2, and any access that needs the sample domain while that domain or its crossing is in reset or while the configuration reload runs.

Fabric registers answer with no wait state, except ``ROW_DATA``, whose reads take up to two wait states while the next word is fetched from the bank. A read of a sample-domain register crosses to the sample domain and back and takes 6 to 12 wait states. A write of a configuration register updates the fabric copy and ends when the sample copy has taken it, after 6 to 12 wait states. A configuration write that ends with ERROR changes neither copy. A write that clears a counter takes 6 to 12 wait states like a read. A write to ``TIME_*`` or a ``CTX_*`` register is ignored with no wait state, also while the sample domain is in reset.

3.1 Register map
----------------

Table 2 gives the registers. Bits not named read 0, and writes to them are ignored. Domain ``F`` is answered in the fabric domain, ``C`` is a configuration register (fabric copy read, written to both copies), and ``S`` is read from the sample domain.

.. table:: Table 2. Registers

   ===============  ==================  ======  ====  =========================  ======================================================================
   Address          Name                Access  Dom.  Reset                      Fields
   ===============  ==================  ======  ====  =========================  ======================================================================
   0x000            ID                  RO      F     0x4B435301                 identification
   0x004            CTRL                RW      C     0                          [0] RUN; [1] LEAKY (ECO revision, section 3.3), base reads 0
   0x008            STATUS              RO/W1C  F     ``LANES`` in [15:8],       [0] SAMPLE_RESET (W1C); [1] RELOAD_BUSY; [2] SAMPLE_READY; [15:8] LANES
                                                      0 elsewhere
   0x00C            IRQ_STATUS          RO/W1C  F     0                          [0] ROW (RO); [1] DETECT; [2] LOST; [3] NO_LINK; [4] OVERRUN;
                                                                                 [5] FRAME_DROP; [6] ROW_SKIP
   0x010            IRQ_ENABLE          RW      F     0                          [6:0] enables of the IRQ_STATUS bits
   0x020            RATIO_SEARCH        RW      C     2000                       [13:0] search ratio, clamped to 64 .. 16000 on write
   0x024            RATIO_TRACK         RW      C     16000                      [13:0] track ratio, clamped to 64 .. 16000 on write
   0x028            DET_SHIFT           RW      C     12                         [4:0] power shift of the detector (0 .. 31)
   0x02C            THRESH_FACTOR       RW      C     8                          [7:0] threshold factor
   0x030            TRACK_WINDOW        RW      C     8                          [4:0] track window W, clamped to 1 .. 16 on write
   0x034            LOCK_LOSS_FRAMES    RW      C     4                          [7:0] misses to lose lock (a count that reaches or exceeds it), 0 is
                                                                                 written as 1
   0x038            ROW_FRAMES          RW      C     16                         [7:0] frames in a row (a row that holds as many or more is complete),
                                                                                 0 is written as 1
   0x03C            OFFSET_COUNT        RW      C     32                         [15:0] start offsets, clamped to at least 32 on write
   0x040, 0x044     OFFSET_BASE         RW      C     0                          [47:0], low word first
   0x048, 0x04C     OFFSET_STEP         RW      C     0                          [47:0], low word first
   0x080 + 8r       RATE_LO[r]          RW      C     0                          [31:0] of ``RATE[r]`` (r = 0 .. 7)
   0x084 + 8r       RATE_HI[r]          RW      C     0                          [15:0]: bits 47:32 of ``RATE[r]``
   0x100            TIME_SEC            RO      S     0                          [15:0]
   0x104            TIME_SMP            RO      S     0                          [24:0]
   0x108            OVERRUN_COUNT       RO/WC   S     0                          [15:0], saturating; any write clears
   0x10C            FRAME_DROP_COUNT    RO/WC   S     0                          [15:0], saturating; any write clears
   0x110            NO_LINK_COUNT       RO/WC   S     0                          [15:0], saturating; any write clears
   0x114            ROW_SKIP_COUNT      RO/WC   S     0                          [15:0], saturating; any write clears
   0x118            FRAMES_DONE         RO/WC   S     0                          [31:0], wrapping; any write clears
   0x400 + 32k      CTX_STATE[k]        RO      S     0                          [1:0] mode (0 idle, 1 search, 2 track); [2] link valid; [5:3] link;
                                                                                 [10:8] rate index; [31:16] offset index
   0x404 + 32k      CTX_PEAK0..3[k]     RO      S     0                          four words: [7:0] bin; [23:8] sum; a word beyond the count reads 0
   0x414 + 32k      CTX_FLOOR[k]        RO      S     0                          [15:0] floor; [18:16] count of the last search result
   0x418 + 32k      CTX_TRACK[k]        RO      S     0                          [7:0] offset and [16:8] frac of the last track result; [31:24] miss
                                                                                 count, 0 from a link assignment until the first track result
   0x41C + 32k      CTX_CORR[k]         RO      S     0                          [15:0] last correction, signed, in 1/256 bin
   0x800            ROW_HEADER          RO      F     0                          [31] valid; [15:8] frames; [7:3] context; [2:0] link; all 0 with no row
   0x804            ROW_DATA            RO      F     0                          next bin of the current row; 0 after 256 reads or with no row
   0x808            ROW_POP             WO      F                                any write releases the current row
   ===============  ==================  ======  ====  =========================  ======================================================================

Context registers exist for ``k < 4 * LANES``. Writes to read-only registers are ignored with an OKAY response.

3.2 Requests that meet
----------------------

Table 3 gives the outcome where two requests meet on one register or resource in the same clock.

.. table:: Table 3. Requests that meet

   ==============================================  ====================================================================
   Requests                                        Outcome
   ==============================================  ====================================================================
   Counter increment and a clearing write          the clear wins; the event of that clock is not counted
   Event and a W1C write of its IRQ_STATUS bit     the event wins; the bit stays set
   Status read and a counter increment             the read returns the value before the increment
   Configuration write and the reload              the write ends with ERROR while the reload runs
   Lane capture write and engine read              the write wins; the read waits one clock
   Ionogram accumulation and row drain             the accumulation wins; the drain read waits
   Row FIFO write and host read                    never on one bank: the write bank and the read bank differ
   ROW_POP with no row                             ignored
   Row cut short by a header                       dropped, and no credit is returned for it
   Rows kept through a sample reset                their banks stay taken until the host releases them
   Command to a context in the clock of its        the command is held and taken at the following boundary
   frame boundary
   Link freed and a detection in one clock         the freed link is free from the next clock
   Two events of one kind in one clock             counted once per source (frame drops of several lanes add)
   Frames of several contexts ready in one clock   transformed in an order that is not specified
   ==============================================  ====================================================================

3.3 CTRL in the ECO revision
----------------------------

The ECO revision adds the leaky ionogram accumulation (specification section 11) and its control bit ``CTRL.LEAKY``. Table 4 gives the fields of ``CTRL`` in that revision. In the base revision ``CTRL[1]`` reads 0 and writes to it are ignored.

.. table:: Table 4. CTRL in the ECO revision

   ===  =======  ======  =====  ======  ==================================================================================
   Bit  Name     Access  Reset  Domain  Function
   ===  =======  ======  =====  ======  ==================================================================================
   0    RUN      RW      0      C       scanner running
   1    LEAKY    RW      0      F       leaky accumulation of the ionogram rows, in effect after a two-flop synchronizer
   ===  =======  ======  =====  ======  ==================================================================================

``LEAKY`` is held in the fabric domain only and is neither sent with the configuration nor reloaded. It is written by every ``CTRL`` write together with ``RUN``, so the write keeps the wait states and ERROR rules of a configuration write, and a write that ends with ERROR changes neither bit. It is loaded at the ``clk_fabric`` edge at which ``ahb_hreadyout`` rises to end the write. ``rst_fabric_n`` clears it and ``rst_sample_n`` leaves it unchanged. The latency to the ionogram and the effect of each reset on the rows are given in sections 11.3 to 11.5 of the specification.

4 Resets
========

Both resets are asynchronous, active low, and must be held for at least 32 cycles of the slower running clock (320 ns in ``func``). Table 2 of the specification gives what each reset alone does. After ``rst_sample_n`` rises, ``STATUS.RELOAD_BUSY`` is set while the configuration is reloaded, and ``STATUS.SAMPLE_READY`` rises when sample accesses are served again; the reload takes at most 200 ``clk_fabric`` cycles. ``RELOAD_BUSY`` reads 0 while the crossing is in reset. ``STATUS.SAMPLE_RESET`` is set within four ``clk_fabric`` cycles of ``rst_sample_n`` falling and held while the sample domain is in reset, so after a reset of both domains it reads 1 when ``rst_sample_n`` rises last (either value when both rise within two ``clk_fabric`` cycles). The fabric domain serves accesses from the third ``clk_fabric`` cycle after ``rst_fabric_n`` rises, because the reset is released through a two-flop synchronizer: the first address phase served is the one sampled at the third rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises (the fourth where the rise falls within the synchronizer's setup time of the first edge); ``ahb_hreadyout`` is high during its reset. After ``rst_sample_n`` rises, a fabric access is served in the first cycle, and a sample access ends with ERROR until ``SAMPLE_READY`` is set.

5 Interrupt
===========

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It is registered in the fabric domain and rises within 8 ``clk_fabric`` cycles of the event, counted from the ``clk_sample`` edge at which the sample domain raises the event (for ``OVERRUN``, the edge that samples the overrunning ``smp_valid``).
