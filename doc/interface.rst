==========================================
lodestone-mapt Border Relay: Interface
==========================================

This document specifies what is seen at the pins and registers of the relay.
The field layouts are mirrored in ``rtl/include/relay_defs.vh`` and in the
driver, and all three must agree.

1 Top-Level Ports
=================

The top-level module is ``relay_top``. Ports 0 to 3 are the access (IPv6)
ports and ports 4 to 7 the core (IPv4) ports. Access port *i* pairs with
core port 4 + *i*. Multi-port buses carry port *p* in bits ``[4p+3:4p]``
(data) or bit ``[p]`` (single signals). The ports are listed in the
following table.

================== ====== ======= ===========================================
Port               Dir    Width   Function
================== ====== ======= ===========================================
clk_25m            in     1       25 MHz board oscillator, PLL reference
board_reset_n      in     1       board reset, active low, asynchronous
rgmii_rxc          in     8       RGMII receive clock per PHY (PCLKT pins)
rgmii_rx_ctl       in     8       RGMII RX_CTL (DV on rising, DV^ER falling)
rgmii_rxd          in     32      RGMII RXD, 4 bits per port, DDR
rgmii_txc          out    8       forwarded transmit clock (``tx_clk_90``)
rgmii_tx_ctl       out    8       RGMII TX_CTL
rgmii_txd          out    32      RGMII TXD, 4 bits per port, DDR
phy_reset_n        out    8       PHY reset, low while the core domain is in reset
access_mdc         out    1       MDIO clock, access PHYs
access_mdio        inout  1       MDIO data, access PHYs
core_mdc           out    1       MDIO clock, core PHYs
core_mdio          inout  1       MDIO data, core PHYs
sram_ck            out    1       forwarded SRAM clock (``sram_clk``)
sram_addr          out    22      SRAM address ``{index, bucket[18:0], word[1:0]}``
sram_dq            inout  36      SRAM data, four 9-bit byte lanes
sram_we_n          out    1       SRAM read/write, low for write
sram_bw_n          out    4       SRAM byte-lane write enables, active low
sram_ce_n          out    1       SRAM chip enable, active low
sram_adv_ld_n      out    1       SRAM advance/load, held low (no bursts)
sram_oe_n          out    1       SRAM output enable, active low
sram_cke_n         out    1       SRAM clock enable, held low
spi_sck            in     1       register port clock, mode 0, 12.5 MHz max
spi_cs_n           in     1       register port select, active low
spi_mosi           in     1       register port data in
spi_miso           out    1       register port data out, always driven
irq_n              out    1       interrupt, active low, level
flash_cs_n         out    1       configuration flash select (after configuration)
flash_mosi         out    1       configuration flash data out (D0)
flash_miso         in     1       configuration flash data in (D1)
flash_wp_n         out    1       configuration flash write protect (D2)
flash_hold_n       out    1       configuration flash hold (D3)
reconfig_n         out    1       drives PROGRAMN on the board, active low
================== ====== ======= ===========================================

The configuration flash clock is the dedicated MCLK pin, driven through the
``USRMCLK`` primitive once the device is configured. It is not a port of
``relay_top``. In simulation the pin is the signal ``flash_mclk`` of
``relay_top``, which is public to Verilator. The SRAM is a 4 M x 36
pipelined synchronous SRAM with no turnaround cycles between reads and writes
(NBT type) at 1.8 V. Read data appear at the pins two ``sram_ck`` rising edges
after the address, driven after the first and held past the second.
``sram_ck`` leaves an output DDR register in ``sram_clk`` with data 0 then 1,
so its rising edge follows by half a period the ``sram_clk`` edge that
launches address, control and write data from the output registers of the
pins. Write data are launched two cycles after their address. An ECP5 I/O
logic cell takes one clock, so the data pins use ``sram_clk`` for their output
and tristate registers, and the read data are captured by fabric flip-flops in
``sram_capture_clk`` and reach ``sram_clk`` four cycles after the address was
launched. A read never follows a write in the next cycle: the controller
leaves one deselected cycle between them. The timing budgets derive these
rules.

2 SPI Register Port
===================

2.1 Frame format
----------------

The port is SPI mode 0 (SCK idles low, MOSI sampled and MISO presented for the
rising edge). Every transfer starts with ``spi_cs_n`` falling and is made of
bytes sent most significant bit first. The frame formats are given in the
following table.

========= ======================================================================
Command   Frame
========= ======================================================================
0x02      write: command, 24-bit word address, then one or more 32-bit data words
0x0B      read: command, 24-bit word address, one dummy byte, then 32-bit words
========= ======================================================================

The address increments by one after each data word, so a burst of *n* words
covers *n* consecutive registers. A transfer ends when ``spi_cs_n`` rises. A
write word that is cut short by ``spi_cs_n`` rising is discarded. Any other
command byte is ignored until ``spi_cs_n`` rises. A read of an unmapped address
returns zero and a write to it is discarded.

2.2 Timing
----------

SCK, CS and MOSI are sampled in ``core_clk`` through two-flop synchronizers.
The relay shifts the next MISO bit out on the detected rising edge of SCK,
about 30 ns after the edge, so the bit sampled by the master at rising edge *k*
has been stable since shortly after rising edge *k* - 1. The first bit of a read
word after the dummy byte is presented after the last rising edge of the dummy
byte. The first register of a read is read when the last address bit has
been received, which leaves the eight SCK periods of the dummy byte for it. In
a burst, the register of word *k* + 1 is read when word *k* starts, one
register ahead of the word being shifted out. The limits are given in the
following table.

=================================== ========= =========
Parameter                           Min       Max
=================================== ========= =========
SCK frequency                                 12.5 MHz
SCK high or low time                40 ns
CS falling to first SCK rising      80 ns
last SCK falling to CS rising       80 ns
CS high between transfers           160 ns
MOSI setup to SCK rising            10 ns
MOSI hold after SCK rising          40 ns
MISO valid after SCK rising                   45 ns
=================================== ========= =========

3 Register Map
==============

3.1 Global registers
--------------------

Registers are 32 bits wide at word addresses. Fields not listed read as zero
and are ignored on write. The global registers are given in the following
table.

======== ================ ====== ================================================
Address  Name             Access Function
======== ================ ====== ================================================
0x000000 ID               RO     0x4D415054
0x000001 VERSION          RO     0x00010000
0x000002 CONTROL          RW     [0] relay enable (0 after reset: every frame in
                                 is dropped as no-rule), [1] interrupt enable
0x000003 STATUS           RO/W1C see 3.2
0x000004 COMMIT           WO     write 1: swap the active and shadow rule tables
0x000005 BARRIER          WO     write 1: start a drain barrier
0x000006 SOFT_RESET       WO     pulse domain resets, see 3.3
0x000008 DMR0..DMR3       RW     DMR prefix, bits 127:96 at 0x08 down to 31:0 at 0x0B
0x00000C DMR_LEN          RW     DMR prefix length: 32, 40, 48, 56, 64 or 96;
                                 DMR0..DMR3 and DMR_LEN apply to lookups at
                                 COMMIT and to the inner peer address of an
                                 ICMP error at the write
0x00000D RELAY_IPV4       RW     source address of ICMPv4 errors built by the relay
0x00000E IPV6_MTU         RW     IPv6 link MTU in bytes, 1280 to 1520, reset 1500;
                                 a write outside the range is ignored
0x00000F ICMP_RATE        RW     [15:0] ICMP error tokens added per millisecond and
                                 bucket size, reset 100; a new value fills the bucket
                                 and starts a new millisecond
0x000010 PORT_SERVICE     RW     [7:0] port in service, reset 0xFF
0x000020 PORT_MAC         RW     4 words per port *p* at 0x20 + 4p: own MAC [47:32],
                                 own MAC [31:0], next-hop MAC [47:32], next-hop MAC [31:0]
0x000040 EXC_STAGE0..4    RW     exception staging, 144 bits, bits 31:0 at 0x40,
                                 bits 143:128 in [15:0] of 0x44
0x000045 EXC_OP           WO     start an exception table operation, see 3.4
0x000046 EXC_READ0..4     RO     bucket read back, same layout as EXC_STAGE
0x000050 MDIO             RW     [0] access MDC, [1] access MDIO out, [2] access
                                 MDIO drive, [4] core MDC, [5] core MDIO out,
                                 [6] core MDIO drive; RO [8] access MDIO in,
                                 [9] core MDIO in
0x000060 COUNTER_SELECT   WO     write a counter index: copies that counter into
                                 the latch
0x000061 COUNTER_LO       RO     latched counter [31:0]
0x000062 COUNTER_HI       RO     latched counter [47:32] in [15:0]
0x000070 MB_*             \-     management mailbox, see 3.6
0x000080 FLASH_STATUS     RO/W1C flash updater status, see 3.5
0x000081 FLASH_COMMAND    WO     start a flash command, see 3.5
0x000082 FLASH_RESULT     RO     [7:0] flash status register, last read
0x000083 FLASH_REFUSED    RO     commands refused since the core reset
0x000084 FLASH_ABORT      WO     write 1: stop the running flash command
0x000085 FLASH_REBOOT     WO     write 0x424F4F54: pulse ``reconfig_n``
0x000200 FLASH_PAGE       WO     page buffer, 64 words, see 3.5
0x000240 FLASH_READ       RO     read buffer, 64 words, see 3.5
======== ================ ====== ================================================

3.2 STATUS
----------

The STATUS bits are given in the following table. Sticky bits are cleared by
writing 1 to them.

===== ====================== ==================================================
Bit   Name                   Meaning
===== ====================== ==================================================
0     commit_pending         a commit has been requested and the lookups that
                             started before it have not all left both lookup
                             pipelines with their results
1     active_generation      generation of the active rule tables
2     commit_error           sticky: COMMIT written while commit_pending was set
3     exc_busy               an exception table operation is in progress
4     exc_cut                the last exception operation was cut by an SRAM
                             domain reset and must be repeated; cleared when the
                             next operation starts, not by writing 1
5     barrier_done           every lookup issued before the last BARRIER write has
                             finished; set after the core reset
6     plls_locked            both PLLs are locked
7     exc_error              sticky: EXC_OP written while exc_busy was set
8     counter_overflow       sticky: a counter event was lost because its lane
                             queue was full
===== ====================== ==================================================

The interrupt output ``irq_n`` is low while CONTROL[1] is set and any of
commit_error, exc_cut, exc_error or counter_overflow is set, or while
CONTROL[1] is set and the mailbox requests an interrupt (3.6.1).

3.3 SOFT_RESET
--------------

Writing SOFT_RESET asserts the reset of each domain whose bit is set for 16
``core_clk`` cycles, in addition to the board reset. Bits 7:0 reset the
receive domain of port 0 to 7, bit 8 the transmit domain, bit 9 the lookup
domain and bit 10 the SRAM domain. The core domain is reset only by the board
reset or by a PLL losing lock. What each reset does is given in the
specification.

3.4 Exception table operations
------------------------------

EXC_OP starts an operation that uses the staging register. The fields of
EXC_OP are given in the following table.

======= ========= ==============================================================
Bits    Field     Meaning
======= ========= ==============================================================
1:0     op        0 bucket write, 1 displacement write, 2 bucket read, 3 stash write
2       index     0 prefix index, 1 address index
21:3    bucket    bucket number
27:24   slot      stash slot (op 3)
======= ========= ==============================================================

A bucket write writes all 144 staged bits as one four-word burst. A
displacement write writes bits 143:126 of the staging register (displacement and
group flag) into the upper two byte lanes of word 3 and leaves the entry bits of
that word unchanged. A stash write copies bits 125:0 of the staging register
and the index bit into the stash slot in one cycle. A bucket read copies the
bucket into EXC_READ0..4. Only one operation runs at a time.

3.5 Flash updater
-----------------

The flash updater drives the configuration flash after configuration. It
erases, programs and reads the upgrade slot of the specification
(Configuration Flash) and refuses every other address. Word addresses 0x000086
to 0x00008F read zero and ignore writes. The bits of FLASH_STATUS are given in
the following table. Sticky bits are cleared by writing 1 to them.

===== ====================== ==================================================
Bit   Name                   Meaning
===== ====================== ==================================================
0     busy                   a flash command is running
1     refused                sticky: a command addressed outside 0x200000 to
                             0x3FFFFF was refused
2     command_error          sticky: FLASH_COMMAND, FLASH_PAGE or FLASH_REBOOT
                             written while busy, an undefined op, or a
                             FLASH_REBOOT refused while the flash may still
                             erase or program
3     timeout                sticky: a command was ended because the flash was
                             still busy 2^29 ``core_clk`` cycles (5.37 s)
                             after the command started
4     aborted                sticky: the last command was stopped by
                             FLASH_ABORT
===== ====================== ==================================================

A write of FLASH_COMMAND starts one command. Its fields are given in the
following table.

======= ========= ==============================================================
Bits    Field     Meaning
======= ========= ==============================================================
23:0    address   flash byte address
26:24   op        1 status read, 2 block erase (64 KB), 3 page program, 4 page
                  read, other values undefined
======= ========= ==============================================================

An erase uses address bits 23:16, and a program or read uses bits 23:8, so the
lower bits are ignored. An erase, program or read is refused when address bits
23:21 are not 001, that is outside 0x200000 to 0x3FFFFF. A refused command
sends nothing to the flash and does not set busy, sets FLASH_STATUS.refused
and increments FLASH_REFUSED (32 bits, wraps, cleared only by the core reset),
whether or not a command is running. Any other FLASH_COMMAND write while busy,
and an undefined op, is ignored and sets command_error.

FLASH_PAGE (0x000200 + *k*, *k* = 0 to 63) holds the page to program, and
FLASH_READ (0x000240 + *k*) the page of the last read. Word *k* holds bytes
4\ *k* to 4\ *k* + 3 of the page, the lowest-addressed byte in bits 31:24. Both
buffers are in block RAM and keep their contents until overwritten. FLASH_PAGE
reads zero, and a FLASH_PAGE write while busy is ignored. A FLASH_READ word
read while a page read runs gives the old or the new word (order free). A
FLASH_READ read has no side effect, so the SPI read prefetch is harmless.

Every transfer to the flash is SPI mode 0 at ``core_clk`` / 8 (12.5 MHz), most
significant bit first. MOSI changes 40 ns before each rising edge of MCLK.
``flash_cs_n`` falls at least 80 ns before the first rising edge, rises at
least 30 ns after the last falling edge and stays high for at least 80 ns
between transfers. ``flash_wp_n`` is always low and ``flash_hold_n`` always
high. The flash transfers of each op are given in the following table, in
order. The write enable (0x06) is a transfer of its own, and the command
byte of an erase, program or read forms one transfer with its address and
data. A status poll is one transfer of 0x05 and one status byte, and it is
repeated until bit 0 (write in progress) reads 0. FLASH_RESULT holds the byte
of the last poll.

======================= =========================================================
Op                      Transfers
======================= =========================================================
1 status read           one status poll
2 block erase           status polls until idle, 0x06, 0xD8 and the address
                        {A[23:16], 0x00, 0x00}, status polls until idle
3 page program          status polls until idle, 0x06, 0x02, the address
                        {A[23:8], 0x00} and the 256 bytes of FLASH_PAGE in
                        order, status polls until idle
4 page read             status polls until idle, 0x03, the address
                        {A[23:8], 0x00} and 256 bytes into FLASH_READ
======================= =========================================================

A command whose polls still see the flash busy 2^29 ``core_clk`` cycles after
it started ends with timeout set. A write of 1 to FLASH_ABORT stops the
running command. Inside a transfer, ``flash_cs_n`` rises after the first bit
of the next byte, never at a byte boundary, so a flash erase or program whose
transfer is cut is not executed. If the abort comes during the last byte of a
transfer, that transfer ends normally and the command stops after it. An
erase or program whose transfer had ended continues in the flash, and the
next command waits for it with its first polls. A core reset stops a command at once, with the
pins at their idle values (``flash_cs_n`` high, MCLK and ``flash_mosi``
low), so a page program cut at a byte boundary may have written part of its
bytes (specification, Configuration Flash).

A write of 0x424F4F54 to FLASH_REBOOT pulls ``reconfig_n`` low for 1,024
``core_clk`` cycles (10.24 us), which starts the configuration of the next
image. Other values are ignored. The board must pull PROGRAMN high, because
the relay's outputs float from the start of the configuration.

An erase or program that the flash has taken goes on after a command that
FLASH_ABORT, the timeout or a core reset ended, and a configuration started
meanwhile would read neither image. A FLASH_REBOOT write is therefore ignored,
and sets command_error, from such a command until the first status poll that
reads bit 0 clear. That poll can be the last one of the stopped command
itself, when the abort comes during its last byte and it ends normally. The updater keeps no record of the flash across a
core reset, so the refusal also holds from every core reset, the one after
configuration included, whether or not a command was running. A status read
(op 1) repeated until FLASH_RESULT bit 0 is clear allows the reboot.

3.6 Mailbox
-----------

The mailbox passes the frames that the relay punts to the management processor
and sends frames that the processor writes. Its registers are given in the
following table. Frame data are moved 32 bytes (one cell) at a time through
MB_DATA0..7, where MB_DATA *j* holds bytes 4\ *j* to 4\ *j* + 3 of the cell
with the first byte in bits 31:24. No read of a mailbox register has a side
effect.

======== ================ ====== ================================================
Address  Name             Access Function
======== ================ ====== ================================================
0x000070 MB_STATUS        RO/W1C see 3.6.1
0x000071 MB_CONTROL       RW     [0] rx interrupt enable, [1] tx interrupt enable
0x000072 MB_RX_INFO       RO     current received frame: [11:0] length in bytes,
                                 [18:16] ingress port, [31] valid
0x000073 MB_RX_CELL       RW     [5:0] write *n*: load cell *n* of the current
                                 frame into MB_DATA0..7
0x000074 MB_RX_RELEASE    WO     write 1: release the current frame
0x000075 MB_TX_CELL       RW     [5:0] cell of the transmit buffer that MB_DATA
                                 writes go to
0x000076 MB_TX_SEND       WO     [11:0] length in bytes, [18:16] egress port:
                                 send the transmit buffer
0x000078 MB_DATA0..7      RW     read: the loaded receive cell; write: word *j*
                                 of transmit cell MB_TX_CELL
======== ================ ====== ================================================

Address 0x000077 reads as zero. MB_CONTROL, MB_RX_CELL and MB_TX_CELL are
cleared by the core reset.

3.6.1 MB_STATUS and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MB_STATUS bits are given in the following table. Sticky bits are cleared by
writing 1 to them.

======= ============== ========================================================
Bit     Name           Meaning
======= ============== ========================================================
0       rx_ready       a received frame is current (MB_RX_INFO[31])
1       rx_loading     a cell load started by MB_RX_CELL is in progress
2       tx_busy        the transmit buffer is being sent
3       tx_done        sticky: a transmission has finished
4       tx_error       sticky: MB_TX_SEND or an MB_DATA write was ignored
5       rx_full        sticky: a punted frame was dropped as mailbox_full
21:16   rx_frames      received frames held, current frame included (0 to 32)
======= ============== ========================================================

The mailbox requests an interrupt while rx_ready and MB_CONTROL[0] are set, or
while tx_done and MB_CONTROL[1] are set.

3.6.2 Receiving
~~~~~~~~~~~~~~~

A punted frame (specification, Mailbox) is stored from the destination MAC
address to the end of the payload, FCS removed and padding included. The
stored frames are presented one at a time as the current frame. The
processor reads a frame in the following order.

1. Wait for ``irq_n`` or for MB_STATUS.rx_ready.
2. Read MB_RX_INFO for the length *L* and the ingress port.
3. For each cell *n* from 0 to ceil(*L* / 32) - 1, write *n* to MB_RX_CELL,
   then read MB_DATA0..7 in a later transfer. Bytes past *L* in the last
   cell are undefined.
4. Write 1 to MB_RX_RELEASE.

The cell is in MB_DATA0..7 within 128 ``core_clk`` cycles of the MB_RX_CELL
write, and rx_loading is set until then. A read transfer cannot start earlier
under the timing of 2.2, so the processor need not poll rx_loading. Cells can
be loaded in any order and more than once. MB_RX_CELL with *n* at or past the
end of the frame, or with no current frame, loads undefined data.

After the MB_RX_RELEASE write, rx_ready and MB_RX_INFO[31] are clear from the
next cycle until the next frame is current, which takes at most 64
``core_clk`` cycles when a frame is held, less than the gap to the next SPI
transfer. Writing MB_RX_RELEASE with no current frame has no effect.

3.6.3 Transmitting
~~~~~~~~~~~~~~~~~~

The transmit buffer holds 2,048 bytes (64 cells). The processor sends a
frame in the following order.

1. Wait until MB_STATUS.tx_busy is clear.
2. Write 0 to MB_TX_CELL. The frame is always sent from cell 0.
3. Write the frame from the destination MAC address to the end of the payload,
   one cell per burst of MB_DATA0..7. A write of MB_DATA7 advances MB_TX_CELL
   by one (63 wraps to 0), so consecutive bursts fill consecutive cells.
4. Write MB_TX_SEND with the length *L* (1 to 2,047) and the egress port.

MB_TX_SEND sets tx_busy. tx_busy clears and tx_done is set when the last word
of the frame has entered the egress port's transmit path, and counter 0x403 is
incremented at that point. The frame is sent as written, and the MAC pads it to
60 bytes and appends the FCS. PORT_SERVICE does not apply to it.

An MB_DATA write or an MB_TX_SEND write while tx_busy is set, and an
MB_TX_SEND write whose length is 0 or above 2,047, is ignored and sets
tx_error. The limit is the MAC's, which counts the bytes of a frame in 11
bits.

4 Rule Tables and Trie Images
=============================

4.1 Generations
---------------

Each pipeline has its own trie and rule table, both held twice (generation 0
and 1). Register writes to the trie and rule addresses go to the shadow
generation, which no lookup reads. A write of 1 to COMMIT makes the shadow
generation active in both pipelines at the same ``lookup_clk`` edge, so no
lookup of one direction starts in the new generation while the other
direction still starts lookups in the old one. Every lookup carries the
generation it started with, so a commit takes effect between two lookups of
a pipeline. DMR0..DMR3 and DMR_LEN are copied into the lookup domain at the
same edge, so a new DMR also takes effect at a commit (and is undefined
before the first commit). STATUS.active_generation changes when COMMIT is
written, and STATUS.commit_pending stays set until the last lookup of the old
generation has left both pipelines with its result. The shadow must not be
written while commit_pending is set, because old lookups still read it.

4.2 Trie nodes
--------------

The upstream trie matches the top 64 bits of the IPv6 source address over 17
levels and the downstream trie matches the IPv4 destination address over 9
levels. Each level holds up to 256 nodes per generation, and the root is node 0
of level 0. A node covers the prefixes of length 4k to 4k + 3 at level k. Its
72-bit word is given in the following table.

======= ============= ==========================================================
Bits    Field         Meaning
======= ============= ==========================================================
15:0    ext           bit n set: a child exists for next nibble n
30:16   int           bit (2^l - 1 + v) set: a prefix of l more bits (l = 0..3)
                      with value v ends in this node
38:31   child_base    node index of the first child on level k + 1
46:39   result_base   rule slot of the first prefix of this node
71:47   \-            zero
======= ============= ==========================================================

At level k the nibble n is key bits [W - 1 - 4k -: 4], most significant first
(W = 64 upstream, 32 downstream). The child for nibble n is at
``child_base + popcount(ext[n-1:0])``. The longest prefix in a node is found by
testing l = 3 down to 0 with v the top l bits of n, and its rule slot is
``result_base + popcount(int[p-1:0])`` for bit p. The longest match over all
levels wins. Level 16 upstream and level 8 downstream use only bit 0 of int
(a /64 or /32 prefix) and have ext zero.

Node *n* of level *L* is written as three registers at
``base + (L << 10) + (n << 2) + w``: w = 0 holds bits 31:0, w = 1 bits 63:32 and
w = 2 bits 71:64. The base is 0x100000 upstream and 0x110000 downstream. Words
0 and 1 are held in a staging register, and the whole node is written into the
shadow generation when word 2 is written, so the three words must be written in
the order 0, 1, 2.

4.3 Rule entries
----------------

The rule table of each pipeline has 256 slots per generation, in the order of
the trie results of that pipeline. The 144-bit entry is given in the following
table. It is written as five registers at ``base + (slot << 3) + w`` (base
0x120000 upstream, 0x128000 downstream), w = 4 holding bits 143:128. Words 0 to 3 are staged and
the entry is written into the shadow generation when word 4 is written.

======== ============= =========================================================
Bits     Field         Meaning
======== ============= =========================================================
63:0     v6_prefix     IPv6 rule prefix, top 64 bits, zero past v6_len
70:64    v6_len        0 to 64
102:71   v4_prefix     IPv4 rule prefix, zero past v4_len
108:103  v4_len        0 to 32
114:109  ea_len        EA-bits length, 0 to 48
118:115  psid_offset   PSID offset a, 0 to 15
123:119  psid_len      PSID length k = ea_len - (32 - v4_len), 0 to 16
127:124  epoch         rule epoch, part of both exception keys
135:128  rule_id       counter index of the rule, stable across commits
137:136  mode          0 translation, 1 to 3 reserved (see below)
138      valid         slot holds a rule
143:139  \-            zero
======== ============= =========================================================

The relay translates every valid rule and does not read the mode field. The
driver rejects a rule with a reserved mode, so only mode 0 reaches the
tables.

5 Exception Table
=================

5.1 Keys and hashing
--------------------

Both indices use 76-bit keys. The prefix index key is
``{rule_id[7:0], epoch[3:0], eu_prefix[63:0]}``, with the End-user prefix
zero past its length ``v6_len + ea_len``. The address index key is
``{16'b0, rule_id[7:0], epoch[3:0], ipv4[31:0], psid[15:0]}``, with the PSID
right-aligned. Two hashes of 19 bits each are linear over GF(2): bit i of h0 is
the parity of ``key & H0_MASK[i]`` and likewise for h1. The masks are generated
from a fixed seed and committed as ``rtl/generated/hash_masks.vh`` and
``driver/hash_masks.py``.

5.2 Buckets
-----------

Each index has 2^19 buckets of four 36-bit words. SRAM address bits are
``{index, bucket[18:0], word[1:0]}``, and bucket bit b is bit b mod 36 of word
b / 36. Byte lane j of a word is bits 9j + 8 to 9j. The bucket layout is given
in the following table.

========= ============= ========================================================
Bits      Field         Meaning
========= ============= ========================================================
0         valid         the bucket holds an entry
1         deny          the key is denied: matching frames are dropped
77:2      key           prefix index: 76-bit key
109:78    ipv4          prefix index: exception IPv4 address
125:110   psid          prefix index: exception PSID, right-aligned
61:2      key           address index: key bits 59:0
125:62    eu_prefix     address index: End-user prefix, top 64 bits
137:126   disp          displacement d of the group whose h0 is this bucket
138       group         the group of this bucket is not empty
143:139   \-            zero
========= ============= ========================================================

The displacement and group flag sit in byte lanes 2 and 3 of word 3, so they
can be written without touching the entry.

5.3 Lookup
----------

A lookup of key K in index X reads word 3 of bucket h0(K). If the group flag is
clear, the lookup ends with a miss. Otherwise it reads all four words of bucket
``h1(K) XOR d`` and hits if the bucket is valid and its key equals K. The
16-entry stash is compared with K in parallel, and a stash hit wins. A hit on a
deny entry returns deny. A lookup costs five SRAM words, or one for an empty
group.

5.4 Update order
----------------

The driver changes the table only in the following order, so a lookup never
sees a half-written state.

1. Write every moved or new entry into a free bucket (bucket write).
2. Write the new displacement of the group (displacement write).
3. Write BARRIER and wait for STATUS.barrier_done.
4. Free the old buckets (bucket write with valid clear).

A rule change that moves the prefixes of a rule loads the exceptions of the new
epoch first, commits the rule tables, waits for commit_pending to clear and for
a drain barrier, and then frees the entries of the old epoch.

6 Counters
==========

Every counter is 48 bits and wraps. A write of index *i* to COUNTER_SELECT
copies counter *i* into the latch in one ``core_clk`` cycle. The counter index
map is given in the following table.

================ ===============================================================
Index            Counter
================ ===============================================================
0x000 + 16p + c  port p: c = 0 RX frames, 1 RX bytes, 2 RX FCS errors,
                 3 RX truncated, 4 TX frames, 5 TX bytes, 6 TX underruns,
                 7 TX reset drops
0x100 + 32d + r  direction d (0 upstream, 1 downstream): r = 0 translated,
                 r = 1..30 drops by reason, r = 31 punted
0x200 + 256d + i direction d: frames translated by rule_id i
0x400            extra IPv6 fragments sent
0x401            ICMPv4 errors sent
0x402            ICMP errors dropped by the rate limit or a full queue
0x403            mailbox injections sent
================ ===============================================================

The drop reasons are given in the following table.

==== ===================== =====================================================
Code Name                  Frame
==== ===================== =====================================================
1    fcs                   bad FCS or RX error
2    truncated             cut by an RX FIFO overflow or an RX domain reset,
                           or longer than 1,534 bytes without FCS
3    unsupported           VLAN tag, IPv4 options, IPv6 extension header other
                           than Fragment, other EtherType or L4 protocol,
                           group address other than ARP or unfragmented
                           neighbour discovery
4    malformed             IHL below 5, bad IPv4 header checksum, IPv4 total
                           length below 20, IP length beyond the end of the
                           frame, IPv6 UDP with a zero checksum, ICMP error
                           whose quote is short or of another subscriber
5    hop_limit             TTL or hop limit of 1 or less
6    no_rule               no rule matches
7    dmr_mismatch          upstream destination, or inner source of an
                           ICMPv6 error, outside the DMR prefix
8    src_mismatch          upstream interface identifier other than 16 zero
                           bits, the mapped IPv4 address and PSID
9    port_set              port outside the port set
10   exception_deny        key hits a deny entry
11   frag_zero_udp         fragmented IPv4 UDP with zero checksum
12   frag_icmp             fragmented ICMP message
13   frag_tiny             tiny or overlapping first fragment
14   frag_no_entry         non-first fragment without a live entry of its first
                           fragment, or whose wait for it ran out
15   frag_follow           non-first fragment whose first fragment was dropped,
                           or whose own lookup does not translate
16   egress_congested      egress queue full at admission
17   lookup_lost           lookup lost in a lookup or SRAM domain reset
18   tx_reset              frame lost in a transmit domain reset
19   too_big               DF set and too big for the IPv6 link MTU
20   icmp_unsupported      ICMP type, code, pointer or quoted protocol that
                           is not translated
21   mac_filter            unicast to another MAC address
22   mailbox_full          frame for the mailbox with the mailbox full
23   no_egress             no egress port in service
24   tx_underrun           transmit FIFO ran empty inside a frame
25   not_built             job of a shape that the rebuild does not build;
                           the parser gives no frame this verdict
==== ===================== =====================================================

7 Concurrent Requests
=====================

The outcome where two requests meet on one address or resource is given in the
following table.

================================================ ===============================
Case                                             Outcome
================================================ ===============================
COMMIT while commit_pending                      ignored, commit_error set
COMMIT during a lookup                           the lookup finishes in its own
                                                 generation
trie or rule write during commit_pending         not allowed, the old generation
                                                 is still read
bucket write against a lookup of that bucket     the lookup sees the old or the
                                                 new bucket, never a mix
displacement write against a lookup of its group the lookup uses the old or new
                                                 displacement (order free)
EXC_OP while exc_busy                            ignored, exc_error set
counter latch during an increment of it          latch holds the value before or
                                                 after the increment (order free)
BARRIER while a barrier is running               restarts it from the new write
IPV6_MTU write while downstream frames are       each frame is checked and split
translated                                       with one MTU, the old or the new;
                                                 a queued fragmentation-needed
                                                 error carries the MTU in force
                                                 when it starts to be sent
ICMP_RATE write during a burst of errors         the bucket holds the new value
                                                 from the write on, whatever was
                                                 left of the old one
SPI access in the first cycle after a reset      served normally (specification, 6.1)
FLASH_COMMAND while busy                         ignored, command_error set;
                                                 outside the slot refused and
                                                 counted instead
FLASH_PAGE write while busy                      ignored, command_error set
FLASH_READ read during a page read               old or new word (order free)
FLASH_ABORT while idle                           ignored
FLASH_REBOOT while busy                          ignored, command_error set
FLASH_REBOOT while an aborted or timed-out       ignored, command_error set
erase or program may still run
first and later fragment of one datagram in the  the later one waits for the
relay at once                                    first one's decision, at most
                                                 20 pending answers (2.40 us or
                                                 more), then frag_no_entry
two first fragments of one key in the relay at   the second is frag_tiny
once
later fragment decided after the last one of its frag_no_entry
datagram
first fragment whose tracker index is held by    translated without an entry, its
another key                                      later fragments frag_no_entry
MB_RX_CELL while a cell load is in progress      the load restarts for the new
                                                 cell
MB_RX_RELEASE during a cell load                 the frame is released, MB_DATA
                                                 is undefined
MB_DATA write or MB_TX_SEND while tx_busy        ignored, tx_error set
MB_STATUS clear of a sticky bit in the cycle     the bit stays set
that sets it
punted frames of one pipeline in flight when its each is counted once, and which
buffer fills                                     of them counts as punted and
                                                 which as mailbox_full is free
                                                 (the sums are exact)
injection and rebuilt frame waiting at one port  the one that did not go last
                                                 goes first
================================================ ===============================
