Anomaly detector interface
==========================

The anomaly detector (``anomaly_detector``) takes at most one 64-bit descriptor per ``core_clk`` cycle on its west
edge and returns every descriptor on its east edge exactly 10 cycles later, marked with the alarm bit of its
destination. It contains four instances of the hardened partition ``anomaly_slice`` (``u_slice0`` to ``u_slice3``).
Slice *i* serves way *i* of the key table. The host reaches the key table, the state of each entry, the configuration
and the event log through a 32-bit AHB-Lite slave on ``fabric_clk``, which is asynchronous to ``core_clk``.

Top-level ports
---------------

An input budget is the delay outside the block from the clock edge to the pin, and an output budget is the delay
outside the block from the pin to the next clock edge. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 8 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 1.0 ns period in ``func``, 10 ns in ``scan_shift``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low, at least 20 ns
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - 2.5 ns period in ``func``, 10 ns in ``scan_shift``
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low, at least 20 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - held low in ``func``, 0.20 ns input in ``scan_shift``
   * - ``scan_in``
     - in
     - 21
     - by chain
     - south
     - 0.20 ns input
   * - ``scan_out``
     - out
     - 21
     - by chain
     - south
     - 0.20 ns output
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 0.40 ns input
   * - ``in_desc``
     - in
     - 64
     - ``core_clk``
     - west
     - 0.40 ns input
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 0.45 ns output
   * - ``out_desc``
     - out
     - 64
     - ``core_clk``
     - east
     - 0.45 ns output
   * - ``out_alarm``
     - out
     - 1
     - ``core_clk``
     - east
     - 0.45 ns output
   * - ``out_tracked``
     - out
     - 1
     - ``core_clk``
     - east
     - 0.45 ns output
   * - ``window_tick``
     - in
     - 1
     - ``core_clk``
     - south
     - 0.50 ns input
   * - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1 each
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_addr``
     - in
     - 12
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_trans``
     - in
     - 2
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_size``, ``ahb_burst``
     - in
     - 3 each
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_prot``
     - in
     - 4
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_wdata``
     - in
     - 32
     - ``fabric_clk``
     - south
     - 1.25 ns input
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_irq``
     - out
     - 1 each
     - ``fabric_clk``
     - south
     - 1.25 ns output
   * - ``ahb_rdata``
     - out
     - 32
     - ``fabric_clk``
     - south
     - 1.25 ns output

Bit ``4*i+j`` of ``scan_in`` and ``scan_out`` is scan chain *j* of slice *i* (*i* and *j* from 0 to 3). Bits 16 to 19
are the four ``core_clk`` chains of the top's own logic, and bit 20 is its ``fabric_clk`` chain. A chain never mixes
the two clocks. In the RTL every ``scan_out`` bit is tied low, and the chains exist only after scan insertion.
``scan_en`` drives the test enable of every clock gate and the scan enable of every scan flop. The chains stay wired
in ``func``, so the scan budgets hold in every mode. ``scan_en`` is timed on ``core_clk`` only.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 30

   * - Bits
     - Field
   * - 63:32
     - masked destination prefix
   * - 31:24
     - IP protocol
   * - 23:16
     - TCP flags
   * - 15:0
     - length in bytes

A descriptor presented with ``in_valid`` high in cycle *t* leaves with ``out_valid`` high in cycle *t* + 10.
``out_desc`` equals ``in_desc``. ``out_tracked`` is high when the prefix hit a valid key, and ``out_alarm`` is then the
alarm bit of the entry that the key and the descriptor's class select. A descriptor that misses leaves with both bits
low. In a cycle in which ``out_valid`` is low, ``out_alarm`` and ``out_tracked`` are low and ``out_desc`` has no defined
value. The latency never depends on traffic, host activity or sweeps, and the block has no back pressure, so every
descriptor is accepted in its cycle.

The class is decoded from the protocol and the flags. The SYN flag is flags bit 1 and the ACK flag is flags bit 4.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40

   * - Class
     - Name
     - Condition
   * - 0
     - SYN
     - protocol 6, SYN set and ACK clear
   * - 1
     - other TCP
     - protocol 6 and not class 0
   * - 2
     - UDP
     - protocol 17
   * - 3
     - ICMP and other
     - every other protocol

Key table
---------

The key table has 128 sets of 4 ways. The set of a prefix ``p`` is found by hash and displace, where ``disp`` is an
array of 256 host-written 7-bit values that reset to 0::

   g   = p[7:0] ^ p[15:8] ^ p[23:16] ^ p[31:24]
   h2  = p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ {3'b000, p[31:28]}
   set = h2 ^ disp[g]

A key slot is ``{way[1:0], set[6:0]}``. Way ``w`` of a set is held in key macro ``w[1]`` at address ``set``, in bits
31:0 when ``w[0]`` is 0 and in bits 63:32 when it is 1. Each slot has a valid bit, and every valid bit is 0 after a
core reset. A lookup hits way ``w`` when that slot is valid and its key equals the prefix. When two ways hit, the lower
way is taken. The way selects the slice and the set is the prefix index inside that slice. An entry is one pair of
prefix index and class, so each slice has 512 entries.

The host places keys so that no set holds more than four of them. Keys are grouped by ``g``. The groups are placed in
order of size, largest first, then by the largest number of their keys that share one value of ``h2``, then by group
number. Each group takes the displacement that leaves the fullest of its target sets least full, the lowest one on a
tie, and each key takes the lowest free way of its set. A group that overfills a set with every displacement cannot be
placed. The host keeps its own copy of the displacements and keys, because neither can be read back.

Host interface
--------------

Transfers and responses
~~~~~~~~~~~~~~~~~~~~~~~

A transfer starts when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high at a ``fabric_clk`` edge, and its
write data is taken in the data phase that follows. ``ahb_burst`` and ``ahb_prot`` are ignored, so every beat of a
burst is a single transfer. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_readyout`` is high and ``ahb_resp`` is
low whenever no transfer is in its data phase.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Transfer
     - Response
   * - ``ahb_size`` other than 2 (word), or address bits 1:0 not zero
     - ERROR
   * - address not in the register map
     - ERROR
   * - ``HOST_STATUS``
     - OKAY with no wait state
   * - core-side register while the fabric side sees the core domain not up
     - ERROR after two wait states
   * - core-side register, when the core domain enters reset before the core side has taken the transfer
     - ERROR
   * - write of ``KEY_CMD``, ``ENTRY_CMD``, ``ENTRY_DATA_LO`` or ``ENTRY_DATA_HI`` while the command is busy, with
       any op
     - ERROR, and the write does nothing
   * - write of ``KEY_CMD`` or ``ENTRY_CMD`` with op 3 while no command is busy
     - OKAY, and the write does nothing
   * - any other core-side register
     - OKAY after wait states

ERROR is the two-cycle AHB response. In its first cycle ``ahb_readyout`` is low and ``ahb_resp`` high, and in its
second both are high. A write to a read-only register is ignored and gets OKAY, and a read of a write-only register
returns 0. ``ahb_rdata`` is defined only in the last cycle of a read that ends with OKAY.

Size, alignment and unmapped words are checked in the address phase, and these errors and ``HOST_STATUS`` are
answered without the handshake. Every other transfer, including an ignored write, holds ``ahb_readyout`` low for at
least two wait states. When the fabric side then sees the core domain up and the acknowledge of the previous transfer
low, the transfer goes through a four-phase request and acknowledge handshake between the two clock domains and ends
when the core side has answered. When it sees the core domain not up, before the request or while the request waits,
including in the cycle in which it sees the acknowledge, the transfer ends with ERROR. The number of wait states
depends on the phase of the two clocks and on the state of the previous handshake, so it is not fixed. Every accepted
transfer completes exactly once unless a fabric reset abandons it. A core-side write that ends with OKAY has taken
effect exactly once. For ``KEY_CMD`` and ``ENTRY_CMD`` the effect is that the command was taken. One that ends with
ERROR has taken no effect, or only one that the core reset behind the ERROR has undone.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Bits that the field table does not list read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 40

   * - Address
     - Register
     - Access
     - Side
     - Contents
   * - 0x000
     - ``HOST_STATUS``
     - RO
     - fabric
     - core domain out of reset
   * - 0x004
     - ``CONTROL``
     - RW
     - core
     - ``k2``, ``shift``, interrupt enable
   * - 0x008
     - ``FLOOR``
     - RW
     - core
     - variance floor
   * - 0x00C
     - ``LEARN``
     - RW
     - core
     - learning count
   * - 0x010
     - ``STATUS``
     - RO
     - core
     - command busy, sweeps running
   * - 0x014
     - ``WINDOW``
     - RO
     - core
     - ticks since core reset
   * - 0x018
     - ``OVERRUN``
     - RO
     - core
     - overrun counts of the slices
   * - 0x01C
     - ``LOG_STATUS``
     - RO
     - core
     - records held, records dropped
   * - 0x020
     - ``KEY_PREFIX``
     - RW
     - core
     - prefix of the next key command
   * - 0x024
     - ``KEY_CMD``
     - WO
     - core
     - key command
   * - 0x028
     - ``DISP``
     - WO
     - core
     - displacement write
   * - 0x030
     - ``ENTRY_CMD``
     - WO
     - core
     - entry command
   * - 0x034
     - ``ENTRY_DATA_LO``
     - RW
     - core
     - entry word bits 31:0
   * - 0x038
     - ``ENTRY_DATA_HI``
     - RW
     - core
     - entry word bits 63:32
   * - 0x040
     - ``LOG_DATA0``
     - RO
     - core
     - head record, word 0
   * - 0x044
     - ``LOG_DATA1``
     - RO
     - core
     - head record, word 1
   * - 0x048
     - ``LOG_DATA2``
     - RO
     - core
     - head record, word 2
   * - 0x04C
     - ``LOG_DATA3``
     - RO
     - core
     - head record, word 3, and pop
   * - 0x050
     - ``IRQ_STATUS``
     - RO, W1C
     - core
     - interrupt causes

Every reset value applies after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 8 46

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ``HOST_STATUS``
     - 0
     - core_up
     - 
     - The core side is out of reset and takes requests, as the fabric side sees it through a synchronizer. It
       falls when the core domain enters reset, rises once the core side has seen the request low after the reset, and
       has no reset value of its own.
   * - ``CONTROL``
     - 7:0
     - k2
     - 9
     - Square of the deviation factor, an integer.
   * - ``CONTROL``
     - 11:8
     - shift
     - 4
     - Fold shift. A write below 1 stores 1 and a write above 10 stores 10.
   * - ``CONTROL``
     - 12
     - irq_enable
     - 0
     - Enables ``ahb_irq``.
   * - ``FLOOR``
     - 31:0
     - floor
     - 1
     - Variance floor in packets squared.
   * - ``LEARN``
     - 11:0
     - learn
     - 16
     - Windows after an initialization in which an entry cannot flag.
   * - ``STATUS``
     - 0
     - busy
     - 0
     - A key or entry command is running.
   * - ``STATUS``
     - 4:1
     - sweep
     - 0
     - Bit 1+\ *i* is high while slice *i* runs a sweep. Between a sweep and the held sweep that follows it, the
       bit is low for one cycle.
   * - ``WINDOW``
     - 31:0
     - window
     - 0
     - Ticks since the core reset, wrapping at 2\ :sup:`32`.
   * - ``OVERRUN``
     - 8\ *i*\ +7:8\ *i*
     - overrun
     - 0
     - Overruns of slice *i*, saturating at 255.
   * - ``LOG_STATUS``
     - 8:0
     - held
     - 0
     - Records in the log, 0 to 256.
   * - ``LOG_STATUS``
     - 31:16
     - dropped
     - 0
     - Records dropped because the log was full, saturating at 65,535.
   * - ``KEY_PREFIX``
     - 31:0
     - prefix
     - 0
     - Key for the next ``KEY_CMD``.
   * - ``KEY_CMD``
     - 8:0
     - slot
     - 
     - ``{way[1:0], set[6:0]}``.
   * - ``KEY_CMD``
     - 13:12
     - op
     - 
     - 0 write and clear, 1 write and keep, 2 invalidate.
   * - ``KEY_CMD``
     - 19:16
     - alarm
     - 
     - Bit 16+\ *c* is the alarm bit of class *c* for write and keep.
   * - ``DISP``
     - 7:0
     - group
     - 
     - Group ``g``.
   * - ``DISP``
     - 14:8
     - disp
     - 0
     - Displacement of the group.
   * - ``ENTRY_CMD``
     - 9:0
     - index
     - 
     - ``{class[1:0], prefix[6:0], word}``. Read state uses only the prefix, bits 7:1.
   * - ``ENTRY_CMD``
     - 11:10
     - slice
     - 
     - Slice of the entry.
   * - ``ENTRY_CMD``
     - 13:12
     - op
     - 
     - 0 read word, 1 write word, 2 read state.
   * - ``ENTRY_DATA_LO``
     - 31:0
     - data
     - 0
     - Word bits 31:0. After read state, bit 0 is the tracked bit and bit 1+\ *c* the alarm bit of class *c*.
   * - ``ENTRY_DATA_HI``
     - 31:0
     - data
     - 0
     - Word bits 63:32, zero after read state.
   * - ``LOG_DATA0``
     - 31
     - present
     - 0
     - A record is present.
   * - ``LOG_DATA0``
     - 30
     - alarm
     - 0
     - New alarm bit of the entry.
   * - ``LOG_DATA0``
     - 29:28
     - slice
     - 0
     - Slice of the entry.
   * - ``LOG_DATA0``
     - 27:26
     - class
     - 0
     - Class of the entry.
   * - ``LOG_DATA0``
     - 25:19
     - prefix
     - 0
     - Prefix index of the entry.
   * - ``LOG_DATA0``
     - 15:0
     - window
     - 0
     - Bits 15:0 of ``WINDOW`` when the record was written.
   * - ``LOG_DATA1``
     - 23:0
     - packets
     - 0
     - Packet count of the window.
   * - ``LOG_DATA1``
     - 31:24
     - bytes_high
     - 0
     - Byte count bits 39:32.
   * - ``LOG_DATA2``
     - 31:0
     - bytes_low
     - 0
     - Byte count bits 31:0.
   * - ``LOG_DATA3``
     - 23:0
     - mean
     - 0
     - Integer part of the new mean in packets.
   * - ``IRQ_STATUS``
     - 0
     - log_ready
     - 0
     - The log is not empty. It follows the log and cannot be cleared.
   * - ``IRQ_STATUS``
     - 1
     - dropped
     - 0
     - Sticky. Set when a record is dropped, cleared by writing 1.
   * - ``IRQ_STATUS``
     - 2
     - overrun
     - 0
     - Sticky. Set when any slice counts an overrun, cleared by writing 1.

The displacement array and the key table cannot be read. ``ahb_irq`` is ``irq_enable`` AND the OR of the three
``IRQ_STATUS`` bits, synchronized to ``fabric_clk`` and driven from a flop, so it follows a change of its cause after a
few cycles of both clocks. A write of ``IRQ_STATUS`` clears each of bits 2:1 that it writes as 1. A cause that occurs in
the cycle of the clearing write sets its bit again.

Key commands
~~~~~~~~~~~~

A write of ``KEY_CMD`` ends with OKAY as soon as the core side has taken the command, and ``STATUS.busy`` is then high
until the command has finished. A core reset ends a running key or entry command, and the steps that it has not yet
done are not done. The key is taken from ``KEY_PREFIX`` when the command is taken, so ``KEY_PREFIX`` can
be written again while the command is busy. The host polls ``STATUS.busy`` before the next command.

.. list-table::
   :header-rows: 1
   :widths: 6 16 60

   * - Op
     - Command
     - Action
   * - 0
     - write and clear
     - The key is written into its slot, and the slot's valid bit is cleared one cycle later. A lookup that reads the
       set in the cycle of the write does not hit the written way. Once every descriptor that hit the old key has
       reached its slice, slice ``way`` initializes prefix index ``set`` with its baselines cleared. The valid bit is
       set when the slice reports done.
   * - 1
     - write and keep
     - As op 0, but the slice keeps the baseline words of the prefix as they are and loads its four alarm bits from
       ``KEY_CMD.alarm``.
   * - 2
     - invalidate
     - The valid bit is cleared at once. Slice ``way`` then clears the tracked bit and the alarm bits of the prefix.
       The last descriptor that hit the key can reach the slice in the cycle of the untrack.

Both initializations clear the four counters of the prefix, including amounts still buffered, and set its tracked
bit. An initialization with cleared baselines writes each mean word as ``{L = LEARN, M = 0}`` and each variance word as
0, and clears the four alarm bits. A ``LEARN`` write while the command is busy may or may not apply to its
initialization. No initialization and no invalidation writes a log record.

A ``DISP`` write sets the displacement of one group. It is not refused while a command is busy, and it takes effect for
every lookup whose hash stage is in a later core cycle. A key of that group whose set changes misses until the host has
placed it in its new set.

Entry commands and entry words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``ENTRY_CMD`` write is taken like a key command and keeps ``STATUS.busy`` high until it has finished. Read word and
write word reach baseline macro ``class`` of the slice at address ``2*prefix + word``. Write word writes
``{ENTRY_DATA_HI, ENTRY_DATA_LO}``, and read word and read state load the result into ``ENTRY_DATA_HI`` and
``ENTRY_DATA_LO`` when they finish. An entry command waits while a sweep runs in its slice. ``ENTRY_DATA_LO`` and
``ENTRY_DATA_HI`` can be read while a command is busy, and then show their contents from before the command.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50

   * - Word
     - Bits
     - Field
   * - mean (``word`` = 0)
     - 47:0
     - M, the mean packet count, unsigned with 24 integer and 24 fraction bits
   * - mean
     - 59:48
     - L, learning windows left
   * - mean
     - 63:60
     - zero
   * - variance (``word`` = 1)
     - 63:0
     - V, the variance, unsigned with 48 integer and 16 fraction bits

The host moves a prefix from slot A to slot B in these steps:

1. invalidate slot B if it holds a key,
2. read the eight baseline words of A with read word and its alarm bits with read state,
3. write the eight words into B with write word,
4. write the key into B with write and keep, giving the alarm bits read in step 2,
5. invalidate slot A.

Slot B must be invalid before step 3, because a sweep folds into the words of every tracked prefix. A sweep that runs
during steps 2 to 4 leaves the copy one window old, so the host compares ``WINDOW`` before and after the copy and
repeats it when the two differ. Until step 5 the prefix hits the lower of the two ways. The counts of the window in
which the prefix moves are not carried over. When a change of displacement moves the keys of a group, each key is
copied to its new slot first, the ``DISP`` write follows, and the old slots are invalidated last.

Event log
~~~~~~~~~

The log holds up to 256 records of four words in the order in which it granted them. ``LOG_DATA0`` to ``LOG_DATA3``
show the oldest record, and a read of ``LOG_DATA3`` removes it. When the log is empty every ``LOG_DATA`` word reads 0,
so ``LOG_DATA0.present`` is low, and a read of ``LOG_DATA3`` removes nothing. A record that finds the log full in the
cycle of its write is dropped, counted in ``LOG_STATUS.dropped`` and flagged in ``IRQ_STATUS.dropped``.

A slice writes a record whenever a sweep changes an alarm bit. The record holds the new alarm bit, the entry, the
counts that the sweep sampled and the integer part of the new mean. The window number is that of ``WINDOW`` when the
log writes the record, so a record that waits for the log past a tick carries the later number.

Slice ports
-----------

Every port of ``anomaly_slice`` is on its south edge. Every port except ``core_clk`` is timed on ``core_clk`` with a
budget of 0.50 ns outside the slice and 0.40 ns inside. Every input is registered inside the slice before any logic,
and every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronized by the top. The slice ignores its inputs in the first cycle in
       which ``core_rst_n`` is high at its port and takes them from the next.
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - scan chains 0 to 3, tied low in the RTL
   * - ``window_tick``
     - in
     - 1
     - one-cycle pulse that starts a sweep
   * - ``desc_valid``
     - in
     - 1
     - a descriptor for this slice
   * - ``desc_prefix``
     - in
     - 7
     - prefix index, the set of the key
   * - ``desc_class``
     - in
     - 2
     - class
   * - ``desc_length``
     - in
     - 16
     - length in bytes
   * - ``mark_alarm``
     - out
     - 1
     - alarm bit of the entry of the descriptor two cycles earlier
   * - ``host_valid``
     - in
     - 1
     - one-cycle pulse that starts a host operation
   * - ``host_op``
     - in
     - 3
     - operation code
   * - ``host_index``
     - in
     - 10
     - ``{class[1:0], prefix[6:0], word}`` for read and write word, prefix in bits 6:0 otherwise
   * - ``host_wdata``
     - in
     - 64
     - word to write, or for init keep the alarm bit of class *c* in bit *c*
   * - ``host_k2``
     - in
     - 8
     - ``CONTROL.k2``
   * - ``host_shift``
     - in
     - 4
     - ``CONTROL.shift``, 1 to 10
   * - ``host_floor``
     - in
     - 32
     - ``FLOOR``
   * - ``host_learn``
     - in
     - 12
     - ``LEARN``
   * - ``host_done``
     - out
     - 1
     - one-cycle pulse when the host operation has finished
   * - ``host_rdata``
     - out
     - 64
     - result of read word or read state
   * - ``record_valid``
     - out
     - 1
     - a record is offered
   * - ``record_ready``
     - in
     - 1
     - the log takes the record in this cycle
   * - ``record_data``
     - out
     - 98
     - record
   * - ``status_busy``
     - out
     - 1
     - a sweep runs
   * - ``status_overrun``
     - out
     - 1
     - one-cycle pulse for a tick that arrives during a sweep or while a tick is held

Descriptors and marks
~~~~~~~~~~~~~~~~~~~~~

A descriptor on ``desc_*`` with ``desc_valid`` high in cycle *t* gives its entry's alarm bit on ``mark_alarm`` in
cycle *t* + 2. ``mark_alarm`` is low two cycles after a cycle in which ``desc_valid`` is low. The alarm read sees the
bit as it was before a sweep write of the same cycle. Every descriptor adds one packet and ``desc_length`` bytes to the
counters of its entry.

Host operations
~~~~~~~~~~~~~~~

The top starts an operation with a one-cycle ``host_valid`` pulse and starts the next one only after ``host_done``.
``host_rdata`` is 0 after reset and changes only when a read word or read state finishes. It is valid in the cycle of
that operation's ``host_done`` and holds until the next read. An operation waits while a sweep runs or a tick waits
for one, so its duration is not fixed. A tick on ``window_tick`` in the cycle of ``host_valid`` or earlier starts its
sweep first, and a tick in a later cycle is held until the operation ends. An initialization finishes one cycle after
its counter store op issues.

The slice takes ``host_k2``, ``host_shift``, ``host_floor`` and ``host_learn`` in every cycle in which no sweep runs
and holds them for the whole of a sweep, so every entry of a sweep uses the values from before its start.

.. list-table::
   :header-rows: 1
   :widths: 6 14 54

   * - Op
     - Name
     - Action
   * - 0
     - init clear
     - Clears the four counters of the prefix and their buffered amounts, writes every mean word as
       ``{L = host_learn, M = 0}``, with L from ``host_learn`` of a cycle from ``host_valid`` to ``host_done``, and
       every variance word as 0, clears the four alarm bits and sets the tracked bit.
   * - 1
     - init keep
     - As init clear, but leaves the baseline words as they are and loads the alarm bits from ``host_wdata[3:0]``.
   * - 2
     - untrack
     - Clears the tracked bit and the four alarm bits.
   * - 3
     - read word
     - Returns the word of baseline macro ``class`` at ``2*prefix + word``.
   * - 4
     - write word
     - Writes ``host_wdata`` into that word.
   * - 5
     - read state
     - Returns ``{59'b0, alarm[3:0], tracked}`` of the prefix.
   * - 6, 7
     - none
     - Finishes at once and does nothing.

The top never sends a descriptor for a prefix from the start of its initialization to its ``host_done``. Every
descriptor of the slot's previous key reaches ``desc_*`` at least one cycle before the ``host_valid`` of an
initialization, and no later than the ``host_valid`` of an untrack.

Records
~~~~~~~

``record_data`` is ``{alarm[97], class[96:95], prefix[94:88], packets[87:64], bytes[63:24], mean[23:0]}``. Once
``record_valid`` is high, it and ``record_data`` hold until the log takes the record with ``record_ready`` high. The
slice sees ``record_ready`` one cycle late, so ``record_valid`` in the cycle after the one in which the log took a
record still shows that record, and the log ignores it. The next record of the slice can be offered from the second
cycle after the take. Behind its output register the slice queues up to five records. A sample is granted only when a
place is free for the record that its entry may produce, so while a record waits in the output register up to five
samples can be in flight, one in the counter store's op register and four in the fold. The sweep stalls only when
every place is taken.

Sweeps
~~~~~~

``window_tick`` starts a sweep. ``status_busy`` is high from the start of the sweep until its last record has been
taken. A tick is held, one deep, while a sweep or a host operation runs, and its sweep starts when that ends. Between a
sweep and the held sweep that follows it, ``status_busy``, and with it ``STATUS.sweep``, is low for one cycle. A tick
that arrives during a sweep gives a ``status_overrun`` pulse. A tick that finds another tick already held also gives a
pulse and is lost. A tick held during a host operation alone is not an overrun.

A descriptor on ``desc_*`` 13 or more cycles before ``window_tick`` counts in the window that the tick closes, and one
once ``status_busy`` has fallen counts in the next. These are the top's 16 cycles of *Window and reset* less the
5 cycles from the top's pins to ``desc_*`` and plus the 2 cycles from the tick's pin to the slice's ``window_tick``.

Window and reset
----------------

A tick is a ``core_clk`` cycle in which ``window_tick`` is high and was low in the cycle before. The top registers the
tick, sends one ``window_tick`` pulse to the four slices in the same cycle and increments ``WINDOW``. The pulse
reaches the port register of every slice two edges after the input register has taken the tick from the pin. A
``window_tick`` that is already high when the core reset ends is not a tick.

Descriptors that reach the top at least 16 cycles before a tick count in the window that the tick closes, and
descriptors that arrive after the sweep has ended count in the next window. For those in between, the window depends on
the entry's place in the sweep order. Every descriptor that hits is counted exactly once, so the total over windows is
exact up to the saturation of a window's counts at 2\ :sup:`24` - 1 packets and 2\ :sup:`40` - 1 bytes. The one
exception is an initialization, which removes the counts of the window in progress.

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and must stay low for at least 20 ns with both clocks
running. A shorter reset is not supported. Each pin is synchronized in its own domain. The core domain of the top
enters and leaves reset 3 to 4 ``core_clk`` cycles after ``core_rst_n`` falls and rises, and the slices one cycle
later. The fabric side enters and leaves reset 3 to 4 ``fabric_clk`` cycles after ``fabric_rst_n`` falls and
rises. In the cases below, a reset ends when its domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Reset
     - Effect
   * - core alone
     - Every key valid bit, tracked bit, alarm bit, pointer, count, register, displacement and pipeline valid returns
       to its reset value. The macros keep their contents. The log reads as empty, and no descriptor reaches an entry
       until its key is written again. Descriptors are ignored while the core domain is in reset, and those already
       in the pipeline are discarded, so none of them leaves with ``out_valid``. The fabric side answers ERROR to
       core-side transfers meanwhile. A core reset ends a running key or entry command, and the steps that it has
       not yet done are not done.
   * - fabric alone
     - The AHB side returns to idle and a transfer in its data phase is abandoned. The core-side state is kept.
   * - both
     - Each domain as above.

Outcomes of requests that meet
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 58

   * - Case
     - Outcome
   * - update against a sample of the same entry
     - The sample goes first. The update is counted exactly once, in the closing window when it joins an amount that
       the sample takes, else in the next window.
   * - update against a drain of the same entry
     - The update is added to the drained amount.
   * - update against an initialization of the same entry
     - Cannot occur. Descriptors dispatched before the key write reach the slice before the initialization, which
       removes their counts, and no later descriptor hits the slot until its valid bit is set.
   * - update against an untrack of the same prefix
     - The last descriptor of an invalidated key can reach the slice in the cycle of the untrack. It is marked with
       the alarm bit from before the untrack, and its count stays in the counter until the next initialization of the
       prefix clears it.
   * - key write against a lookup of the same set
     - A key write goes to its macro at once. A lookup of the same set in that cycle does not hit the written way, and
       takes the other half of the written word from the previous read of that set. When the previous read was of
       another set, or a key write came after it, the write waits one cycle instead, and it never waits twice in a
       row. The written slot misses from the cycle of the write until its initialization is done, and the other ways
       of the set hit as before.
   * - record write against a host read of the log
     - The host read goes first and sees the log as before the write, which follows one cycle later. A record is dropped
       only if the log is full in the cycle of its write.
   * - tick during a sweep, or while a tick is held
     - Counted as an overrun and held one deep, as described for sweeps. ``WINDOW`` counts every tick.
   * - initialization during a sweep
     - The initialization waits until the sweep has ended. A tick during a running operation is held, is not an
       overrun, and starts its sweep when the operation ends. A tick and an operation that would start in the same
       cycle, or a held tick and a waiting operation, start the sweep first.
   * - configuration write during a sweep
     - The new values of ``CONTROL``, ``FLOOR`` and ``LEARN`` apply from the next sweep. Every entry of a sweep uses
       the values from before the sweep started.
   * - ``DISP`` write against a lookup
     - A lookup whose hash stage is in the cycle of the write uses the old displacement, and every later one the new.
   * - command write while a command is busy
     - ERROR, and the write does nothing, whatever its op.
   * - core reset during a core-side transfer
     - The transfer ends with ERROR when the core domain enters reset before the core side takes it, and with OKAY or
       ERROR when the core side took it first.
   * - fabric reset during a core-side transfer
     - The AHB side goes idle with no response. The core side either never sees the request or completes the access
       once, and never repeats it.
   * - first access after a core reset
     - A descriptor in the first cycle after the reset ends is accepted and misses. Core-side transfers get ERROR until
       ``HOST_STATUS.core_up`` reads 1, and are served normally from then on.
   * - first access after a fabric reset
     - A transfer in the first cycle after the reset ends is accepted and served normally, with ``HOST_STATUS`` showing
       the state of the core domain.
