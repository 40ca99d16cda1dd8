Anomaly detector specification
==============================

The anomaly detector keeps a traffic baseline for each tracked destination of one 400GbE port and marks every
descriptor with the alarm state of its destination. It runs on ASAP7 at 1.0 GHz on ``core_clk``, and its host side
runs on a 400 MHz ``fabric_clk`` that is asynchronous to it. The top level ``anomaly_detector`` holds the key table,
the event log, the host interface and four instances of one hardened partition, ``anomaly_slice`` (``u_slice0`` to
``u_slice3``), which is hardened once and placed four times in the same orientation. The ports, registers and
behaviour seen from outside are those of *Anomaly detector interface*.

Data flow
---------

The parser sends at most one descriptor per cycle on the west edge. The top hashes its prefix, looks it up in a
4-way key table of 128 sets and decodes its class. A hit gives a key slot ``{way, set}``, and the descriptor is
dispatched to slice ``way`` as prefix index ``p = set`` with its class and length. Each slice tracks 128 prefixes of 4
classes, 512 entries in all, and keeps for each entry a window counter, a mean, a variance and an alarm bit. The slice
returns the entry's alarm bit, and the descriptor leaves the east edge with ``out_alarm`` and ``out_tracked`` after a
fixed latency. A descriptor that misses is not dispatched and leaves with both bits low at the same latency.

At every tick of ``window_tick`` (1 ms from the chip's time base) each slice sweeps its entries. It samples and
clears each counter, folds the count into the mean and variance, sets the alarm bit when the count is far above the
mean, and sends a record to the event log whenever an alarm bit changes. The host writes keys, reads and writes the
baselines of entries and pops log records over AHB-Lite.

Through path
------------

The latency is fixed at 10 cycles, and its limit is 12. A descriptor on the input pins in cycle *t* is
taken by the input register at edge 0, and the output register takes it at edge 9, so it is on the output pins in
cycle *t* + 10.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50

   * - Edge
     - Place
     - Work
   * - 0
     - top, west
     - input register at the port
   * - 1
     - top, west
     - hash register, after the group hash, displacement read, set hash and class decode. The key macros take the
       read address at this edge, and a key write goes to its macro at the same edge.
   * - 2
     - top, west
     - slot register, after the 4-way compare with valid bits and write bypass, and the holding registers of the
       key macro words
   * - 3
     - spine
     - first dispatch copy, one per slice
   * - 4
     - spine
     - ``desc_*`` registers, which drive the slice pins
   * - 5
     - slice
     - port register of ``desc_*``
   * - 6
     - slice
     - ``mark_alarm`` register, after the alarm bit read (512 to 1)
   * - 7
     - spine
     - ``mark_first``, moving east beside the descriptor delay line
   * - 8
     - spine
     - ``mark_second``
   * - 9
     - top, east
     - output register

Every slice port is registered inside the slice and no path passes through a slice. Each leg between registers is at
most about 150 um of wire. The legs to and from slices at different distances differ in length but never in register
count, so the latency does not depend on the slice. The 64 descriptor bits travel east in a delay line of the same
depth, and the way of the hit travels with them to select the mark of its slice at the egress.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 56

   * - Unit
     - Function
   * - ingress and lookup
     - input register, hash and displacement, two key macros (fakeregfile_128x64), 512 valid flops, compare and
       bypass, class decode
   * - dispatch and egress
     - dispatch registers per slice, mark collection, descriptor delay line, output register
   * - event log
     - round-robin arbiter over the four ``record_*`` ports, two log macros (fakeram_256x64), pointers, drop count
   * - host interface
     - AHB-Lite slave on ``fabric_clk``, four-phase handshake to the core domain, core-side register file and command
       sequencer
   * - window and reset
     - tick register, window number, reset synchronizers of both domains

Ingress and lookup
~~~~~~~~~~~~~~~~~~

The group hash ``g`` selects one of 256 displacements, which are 7-bit host-written flops, and the set is the second
hash of the prefix XORed with that displacement. Each group's flops have a clock gate of their own and no reset. A
reset clears the registered write value at its first edge and holds every gate open, so the displacements clear at the
second reset edge. The hash functions, the key layout and the placement rule are given in *Anomaly detector interface*,
section Key table. With one fixed hash onto 128 sets of 4 ways, the occupancy of a set is Binomial(512, 1/128) and only
about 412 of 512 random keys fit. With hash and displace the host chooses one displacement per group so that no set
holds more than four keys.

The set addresses both key macros in the same cycle, and each returns two ways. The four keys are compared with the
prefix and qualified with their valid bits. The valid bits are flops, so a core reset leaves every key invalid while
the macros keep their contents. The lower way wins when two ways hit. The class decode runs beside the hash.

A host key write goes to its macro at once with a write mask for its half of the word. When a lookup reads the same set
at that edge, the macro's read data is not used. The lookup masks the written way and takes the other half of the
written macro's word from a holding register that keeps the previous read of that set. Every key write marks the
holding register invalid, and the next macro read makes it valid again. A key write that meets a lookup of its set
while the holding register is invalid or holds another set waits one cycle, after which the holding register has that
set, so no write waits twice in a row. The valid bit of the written slot is cleared one edge after the macro write, so
from then on the valid bit keeps later lookups off the slot.

Dispatch and egress
~~~~~~~~~~~~~~~~~~~

The slot register feeds a first dispatch copy per slice at edge 3, and the ``desc_*`` registers of edge 4 drive the
slice pins. Each copy sits beside its slice, and only the copy of the hit way carries ``desc_valid``. ``mark_first``
and ``mark_second`` bring the four ``mark_alarm`` outputs east, and the egress takes the mark of the way that
travelled with the descriptor. ``out_alarm`` is that mark AND the hit, and ``out_tracked`` is the hit.

Event log
~~~~~~~~~

The arbiter grants the four ``record_*`` ports round robin and writes one record per cycle. It reads the port values,
which come straight from the slices' output registers, and takes the granted record into a staging register, while
``record_ready`` follows from a register one cycle later. A slice sees ``record_ready`` through its own port register
and shows a taken record for two more cycles, so the arbiter does not grant a slice again in the two cycles after its
grant. Each slice therefore gets at most one record every third cycle. The record, with the slice number and bits 15:0
of ``WINDOW`` added, is 128 bits wide. Bits 63:0 go to log macro 0 and bits 127:64 to log macro 1, both at the write
pointer. The log keeps records in grant order, holds 256 records and counts from 0 to 256. A record is dropped when the
log is full at its macro write, and the drop count saturates.

The log macros have one port each. A host read of the log takes the port first, and a record write of the same cycle
waits in the staging register for one cycle. A read of ``LOG_DATA3`` advances the read pointer after the read.

Host interface
~~~~~~~~~~~~~~

The fabric side decodes every AHB transfer in its address phase. It answers a wrong size, a misaligned address or an
unmapped word with ERROR, and ``HOST_STATUS`` with no wait state, both without the handshake. A core-side transfer
passes through these states of the fabric side:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - State
     - Action
   * - IDLE
     - takes the address phase and sets up the register index and write flag of the bundle
   * - DATA
     - takes the write data into the bundle
   * - WAIT
     - answers ERROR when the core is not up, else waits until the acknowledge is seen low and raises the request
   * - REQUEST
     - waits for the acknowledge, then drops the request and completes the transfer with the core side's response. It
       answers ERROR instead when it sees the core not up, also in the cycle in which it sees the acknowledge.

The core side returns read data and an error flag in a bundle of its own and raises the acknowledge, and drops it once
it sees the request low. Each bundle is held stable while its control signal is high, so only the control signals
cross through synchronizers. The core side takes a request only when it is armed, which it becomes on seeing the
request low after its own reset, and while it does not see the fabric domain in reset. ``core_up``, which the fabric
side reads as ``HOST_STATUS[0]``, is a registered copy of armed. The core side completes every access within 3 core
cycles of taking the request, because register accesses take one cycle, a log read takes the macro port first and a
key command is taken without waiting for its initialization.

The request, the acknowledge, ``core_up``, the interrupt and the reset state of each domain cross through ``sync_bit``
synchronizers. A ``sync_bit`` has two flops, and only the first has a reset input, which every synchronizer of this
design ties high. The synchronizers and the bundle registers are flops without reset, so each synchronizer shows the
true state of its source at the end of any reset of its own domain.

The core-side register file holds ``CONTROL``, ``FLOOR``, ``LEARN``, ``KEY_PREFIX``, ``ENTRY_DATA_*``, the
interrupt status and the counts. The 256 displacements sit in the lookup, one clock gate per group. A write of
``KEY_CMD``, ``ENTRY_CMD`` or ``ENTRY_DATA_*`` is checked for a busy command first, and only then for op 3. The command
sequencer runs one key or entry command at a time and keeps ``STATUS.busy`` high meanwhile. A key write waits a fixed
time before the initialization:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Edge
     - Event
   * - *E*
     - key macro write. A lookup that reads the set at this edge masks the written way.
   * - *E* + 1
     - valid bit of the slot cleared
   * - *E* + 2
     - the last descriptor that could hit the old key (key read at *E* - 1) reaches ``desc_*``
   * - *E* + 3
     - ``host_valid`` of the initialization

On ``host_done`` the sequencer sets the valid bit and clears busy. An invalidation clears the valid bit at an edge *V*
and sends untrack with ``host_valid`` at *V* + 2, the edge at which the last descriptor that hit the key reaches
``desc_*``. This is harmless, because untrack does not touch the counters and the slice reads the mark before the
untrack clears the alarm bits. An entry command goes to its slice at once, with ``host_index = {3'b0,
ENTRY_CMD[7:1]}`` for read state, and a read loads ``host_rdata`` into ``ENTRY_DATA_*`` on ``host_done``.

Window and reset
~~~~~~~~~~~~~~~~

The input register takes ``window_tick`` at the port (edge 0) and a second register keeps its value of the cycle
before, and both reset to 1. The tick register at edge 1 drives one ``window_tick`` pulse to all four slices, whose
port registers take it at edge 2, the edge at which the 32-bit ``WINDOW`` counter increments. The reset synchronizers
are described with the resets.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 18 56

   * - Unit
     - Function
   * - lookup
     - descriptor port registers for the mark, 512 alarm flops with one write port, mark register, the sweeper's
       alarm read register
   * - counter store
     - descriptor port registers of its own, coalescing buffer, op arbiter, read-modify-write pipeline with
       forwarding, four counter macros
   * - sweeper
     - window sequencer, fold datapath, four baseline macros, alarm writes, record output
   * - slice control
     - configuration registers, 128 tracked bits, host operations and entry initialization

Counter macro *c* (fakeregfile_128x64, one read and one write port) holds class *c* at address *p*, with packets in bits
63:40 and bytes in bits 39:0, both saturating. Baseline macro *c* (fakeram_256x64, one port) holds the mean word of
class *c* at address 2\ *p* and the variance word at 2\ *p* + 1, in the formats of *Anomaly detector interface*,
section Entry commands and entry words.

Lookup
~~~~~~

The lookup's port registers take ``desc_valid``, ``desc_prefix`` and ``desc_class`` at edge 5. In the next cycle the
512 alarm flops are read at ``{p, c}`` and the ``mark_alarm`` register takes the bit AND the registered
``desc_valid``, so ``mark_alarm`` is low when no descriptor was valid.

The alarm flops have one write port, with one prefix decode and a class mask. The sweeper writes the bit of one entry
through it, and an initialization or an untrack writes the four bits of a prefix. The two never meet, because host
operations wait for the sweep and the sweep waits for them. A write takes effect at the end of its cycle, so a read of
the same cycle sees the old bit. The sweeper reads the four bits of a prefix through a register beside the alarm
flops, so that its read does not cross the slice twice in one cycle. Host operations use the same read without the
register.

Counter store
~~~~~~~~~~~~~

The counter store takes ``desc_valid``, ``desc_prefix``, ``desc_class`` and ``desc_length`` into port registers of its
own at edge 5. They are kept apart from the lookup's, so that they can be placed beside the coalescing buffer in the
logic column while the lookup's stay at the south edge.

The counter store issues one op per cycle, and the read port of the counter macros is its only contended resource.
The ops are an update from a descriptor, a sample by the sweeper, a drain from the coalescing buffer and an entry
initialization from slice control. The arbiter applies these rules:

- An update whose entry is held in the buffer is added there and needs no slot.
- A sample has priority over an update, and the displaced update goes into the buffer.
- When the buffer is full and an update cannot join an entry, the oldest entry drains in that slot and the update
  takes its place in the buffer, while the sample or initialization waits one cycle. A flood on one prefix therefore
  costs one slot and then joins its entry, so samples go on.
- A drain takes a slot that nothing else wants.
- Every drain takes the oldest entry.
- An update that joins an entry which is drained or sampled in the same cycle is added to that op's amount.
- A sample request is ignored in the cycle in which the op register holds a sample, because the sweeper sees the
  grant only then.

Each buffer entry holds an entry index, a packet amount, a byte amount and a valid bit, and a triangle of age bits
orders the entries. An update's match selects its entry first, and one shared adder adds one packet and the length
to it, so the buffer loop runs from an entry through the match select and a single 40-bit add back to the entry. The
entry that an op takes goes to the op register unchanged, with a join flag and the update's length when the update
joins that entry or takes the slot itself. The two are added in the op stage, so no adder sits between the arbiter and
the op register.

Each op reads the counter word, adds its amount and writes the result. For an op whose op register is loaded at edge
*s*, the pipeline runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Edge
     - Stage
   * - *s*
     - op register, which drives the macro read address and ``ren_in`` and holds the taken amount, the join flag and
       the length
   * - *s* + 1
     - macro read, execute registers with the op's amount after the op stage's add, and the registered forwarding
       select
   * - *s* + 2
     - write register, after the forwarding select and the saturating add
   * - *s* + 3
     - macro write

Forwarding covers the two ops ahead of an op (*n* - 1 in the execute stage and *n* - 2 in the write stage), so
back-to-back ops on one entry see each other. An op whose entry is one of those two keeps ``ren_in`` low, because
forwarding supplies the value, so no counter macro is read and written at one address at one edge. The forwarding
select is one-hot over the four macros' read data, the write register (op *n* - 1) and a retired copy of the write
register (op *n* - 2). It is registered at *s* + 1 from the read enables and the two entry compares, so the macro read
data passes through one AND-OR level before the add.

A sample reads the counter, adds the buffered and in-flight amounts of its entry, removes them and writes zero. The
window of an entry therefore closes in the cycle in which its sample issues. The write register keeps the sum of a
sample, and the sweeper takes the counts from it at *s* + 3. Only the data to the macro is cleared, and forwarding
from a sample or an initialization selects no source, which gives zero. An initialization is one op that covers the
four classes of its prefix. It removes their buffered amounts, reads no macro and writes zero into all four.

Sweeper
~~~~~~~

A tick starts a sweep in every slice in the same cycle. The sequencer visits prefixes 0 to 127 in ascending order,
skips every prefix whose tracked bit is clear, and for each tracked prefix samples classes 0 to 3. It offers one sample
every second cycle, so each baseline macro sees one entry every eighth cycle, which leaves time for the two reads and
two writes of the entry on its single port. Each sample's counts enter the fold datapath with the entry's mean and
variance words.

The next tracked prefix above the current one is found by a tree in two stages. The 128 candidates reduce in pairs to
eight groups of 16, which are registered, and the groups reduce to the prefix in the second cycle, so the next prefix
is ready two cycles after the current one changes. At the start of a sweep the sequencer waits two cycles, so that the
search runs on tracked bits that no host operation changes any more. The sequencer and the record queue see a grant
when the counter store's op register holds the sample, one cycle after the arbiter's decision. The arbiter ignores
the request in that cycle, and the sequencer raises the request for the next entry at once when a record place is
free, so samples issue every second cycle and the sweep lengths of section Sweep length hold.

The fold starts from the op register, which holds a granted sample and its entry for exactly one cycle, so the grant
does not fan out into the sweeper's datapath. Because samples issue at least two cycles apart, every stage register
holds its entry through the following cycle, and a field that a stage does not use is carried only in every second
stage. For a sample held in the op register from edge *s*, the fold runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Edge
     - Fold stage
   * - *s*
     - op register of the counter store, which requests the read of the mean word
   * - *s* + 1
     - stage 0, the entry, which requests the read of the variance word
   * - *s* + 2
     - the four alarm bits of the prefix, in the register beside the alarm flops
   * - *s* + 3
     - stage 2, the mean word, the sample's counts from the counter store's write register and the entry's alarm bit
   * - *s* + 4
     - stage 3, ``D``, the magnitude bits and the rounding carry, the step ``D >>> shift`` and the variance word.
       The new mean word is written back from this stage.
   * - *s* + 5
     - stage 4, ``d8``
   * - *s* + 6 to *s* + 8
     - stages 5 to 7, the two products
   * - *s* + 9
     - stage 8, the flag and the step ``(q - V) >>> shift``
   * - *s* + 10
     - alarm bit written, record taken into the output register or the queue, ``V'`` taken into its write register

Each baseline macro has one port register, which loads the next access in every cycle. The sweep's reads have fixed
cycles and come first, and a new variance word waits in a register of its own for a free cycle.

For each entry, ``n`` is the packet count (24 bits) and ``b`` the byte count (40 bits) of the sample. The mean word
holds ``M`` (48 bits, 24.24 unsigned) and ``L`` (12 bits), and the variance word holds ``V`` (64 bits, 48.16 unsigned).
The fold is exact, and the reference model and the RTL agree on every bit::

   N         = n << 24
   D         = N - M                                     signed
   d8        = min((|D| + 2^15) >> 16, 2^32 - 1)         24.8 unsigned
   q         = d8 * d8                                   64 bits, 48.16
   Fv        = floor << 16
   threshold = k2 * max(V, Fv)                           72 bits
   flag      = (N > M) and (q > threshold) and (L == 0)
   M'        = M + (D >>> shift)
   V'        = V + ((q - V) >>> shift)                   signed difference
   L'        = L - 1 if L > 0 else 0
   alarm'    = flag

The shifts ``>>>`` are arithmetic and round toward minus infinity. ``M'`` lies between ``M`` and ``N`` and ``V'``
between ``V`` and ``q``, so neither leaves its field. After an initialization that clears the baselines, an entry folds
but cannot flag in its first ``LEARN`` sweeps, because its baseline starts at zero. An initialization that keeps the
baselines keeps ``L`` as the mean word holds it. The mean keeps 24 fraction bits so
that a shift of 10 still moves it with a few packets a window, while the squarer takes the deviation rounded to 8
fraction bits.

The magnitude of ``D`` comes from its ones' complement. A negative ``D`` is inverted, which gives ``|D| - 1``, and the
1 is added back as a carry into bit 15 of the rounding, which it reaches only when bits 14:0 of ``D`` are zero. Only
bits 47:15 of the magnitude and that carry are registered, and ``d8`` is exactly the value of the formula above. The
two products (``d8 * d8`` and ``k2 * max(V, Fv)``) are built from AND rows, reduced in carry-save form with 3:2
compressors, and pipelined over three stages. The square has one row for each bit of ``d8``, with every cross term
once and doubled by its place. It adds eight groups of four rows in its first stage, two halves of four groups in the
second and the two halves in the third. The threshold takes ``max(V, Fv)`` in its first stage, reduces its eight rows
to a sum and a carry word in the second, and adds them in the third.

The sweeper writes ``alarm'`` into the alarm bit of every entry that it folds. When ``alarm'`` differs from the old
bit, it also forms the record ``{alarm', class, p, n, b, M'[47:24]}``. The record goes to the output register, or to a
queue of five records behind it. A sample is granted only when one of these six places is free for its record,
counting the places reserved for samples in the op register and in the fold. While a record waits in the output
register, five samples can be in flight (one in the op register and four in the fold), and no record is lost. The
sweep stalls only when every place is taken.

A tick that arrives during a sweep, or that finds another tick already held, is an overrun and gives a
``status_overrun`` pulse. A tick is held one deep, so a second tick during one sweep is lost. A tick that arrives
during a host operation is held and is not an overrun. The sweeper's datapath is clock-gated, because it runs for about
0.1% of a window.

Slice control
~~~~~~~~~~~~~

The configuration inputs are taken at the port by clock-gated registers whose gate is open in every cycle in which no
sweep runs. Every entry of a sweep therefore uses the values from before its start, and a configuration write during a
sweep applies from the next one. The 128 tracked bits are flops. A host operation waits while a sweep runs or a tick
waits, and a tick that arrives while an operation runs starts its sweep when the operation ends. When a tick, or a held
tick, and an operation could start in the same cycle, the sweep goes first.

An initialization issues one counter store op, writes the eight baseline words unless it keeps them (the four mean
words in one cycle, the four variance words in the next), and writes the four alarm bits and the tracked bit. It
finishes one cycle after its counter store op issues, and an init clear no earlier than the cycle of its variance
words. Read word finishes in its third cycle. Untrack, write word and read state finish in their first cycle, and op
codes 6 and 7 finish at once and do nothing. A read or write of a baseline word uses the port of its macro while no
sweep runs. ``host_done`` follows one cycle after an operation finishes. ``host_rdata`` is 0 after reset and is loaded
only when a read word or read state finishes.

``core_rst_n`` is registered once at the slice port and drives the slice's reset tree from there, so the slice
enters and leaves reset one cycle after the top's core units.

Slice assertions
~~~~~~~~~~~~~~~~

The slice RTL carries these assertions, which every simulation of it checks.

.. list-table::
   :header-rows: 1
   :widths: 16 58

   * - Unit
     - Assertion
   * - counter store
     - no counter macro is read and written at one address at one edge
   * - lookup
     - a group write and a sweep write of the alarm flops never come in the same cycle
   * - fold
     - a sample's counts arrive two cycles after its grant, and no two samples are granted in consecutive cycles
   * - baseline port
     - a new variance word never finds the previous one still waiting, and a host access never meets an access of the
       sweep
   * - record queue
     - no record is written into a full queue

They are checked only from the first reset on, because the slice can run for a few cycles on arbitrary state before
the top's reset reaches it. The flag that enables them rises in the first reset cycle and has no other load, so
synthesis removes it.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutation check of the sign-off command draws mutants from the RTL of the slice and of the top and runs the
testbench on each of them. The mutants below survive it. Each is equivalent under the inputs that this specification
and *Anomaly detector interface* allow, changes only a cycle that neither document fixes, or needs a state that no
testbench run can reach or steer from the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 22 52

   * - Unit
     - Change
     - Why it survives
   * - record output
     - ``offered_q`` also set in the cycle in which a record is taken
     - A ``record_ready`` in the cycle after a take would count as a second take. The log does not grant a slice in
       the two cycles after a grant, so ``record_ready`` is never high in two cycles in a row, and the mutant is
       equivalent.
   * - slice control
     - clock of the operation registers inverted
     - The registers load half a cycle late, at the falling edge, and so take the values that ``host_op``,
       ``host_index`` and ``host_wdata`` have after the rising edge instead of before it. They are read only while an
       operation is pending or running. The command sequencer sets those ports no later than the edge that raises
       ``host_valid`` and holds them until its next command, which follows ``host_done``, so the mutant is equivalent.
   * - counter store
     - ``hit_execute`` ignores an initialization in the execute stage
     - An op on class 1 to 3 of a prefix in the cycle after the initialization of that prefix would read the counter
       macro instead of taking zero. No such op arises, because the top sends no descriptor for the prefix from the
       start of its initialization to its ``host_done``, the initialization removes the buffered amounts of the
       prefix, and no sweep runs during an operation. The mutant is equivalent.
   * - baseline port
     - ``variance_pending`` stuck at 0
     - A sweep can then end while the variance word of its last entry waits in its register. The word is written in
       that cycle all the same, and an entry command that starts at once reaches the macro two cycles after the write.
       ``status_busy`` therefore falls one cycle earlier after a sweep whose records have all been taken, and nothing
       else changes. Neither document fixes that cycle.
   * - record output
     - ``record_active`` without the count of reserved places
     - The count equals the number of samples between the op register and fold stage 8, which are the samples that
       keep ``fold_active`` high, and ``record_active`` is used only beside ``fold_active`` to end a sweep. The mutant
       is equivalent.
   * - fold
     - bit 66 of the first carry word of the threshold's second stage left out of the next sum
     - The carry is set only when bit 2 of ``k2`` and bit 63 of max(V, Fv) are set, together with bit 1 of ``k2`` and
       bit 62 or with one of bits 3 to 5 of ``k2``. The threshold is then at least 9 times 2\ :sup:`63`, above every q,
       and the mutant moves it by 2\ :sup:`66`, down to no less than 2\ :sup:`63` or up. A q above 2\ :sup:`63` needs
       more than 11,863,283 packets in one window, while a window of 1 ms at 1.0 GHz holds at most 1,000,000
       descriptors. The mutant is equivalent for windows of the specified length.
   * - coalescing buffer
     - bit 11 of the packet amount of one entry stuck at 0
     - The bit is set only in an amount of 2,048 packets or more. An update joins a buffered entry without draining it
       only in a cycle whose slot goes to a sample or an initialization, or in one of at most seven cycles that drain
       an older entry, because any other cycle with a hit drains. The sample of the entry itself ends its stay, so at
       most 511 other samples fall within it, and the amount stays at 519 or less unless more than 1,500
       initializations each issue in the cycle in which an update of the entry arrives. No testbench run can arrange
       that.
   * - coalescing buffer
     - the oldest-entry select of entry 4 no longer passes over entry 0 while entry 0 is free
     - Drains stop while entry 4 holds the oldest entry and the free entry 0 was filled before it, until the next
       displaced update fills entry 0, the lowest free one. Counts stay exact, because a sample adds the buffered
       amount, so the change shows only in when a sample or an initialization finds the buffer full, and the ports do
       not fix when a sample issues. An initialization waits where the design's would not only if the entries that
       the stall kept and the updates that initializations displace after it fill the buffer with no free slot
       between. That takes several initializations under a flood that misses the buffer throughout, after an order of
       the entries that no port shows.

Macro models
------------

Every SRAM sits behind a wrapper (``sram_regfile_128x64`` or ``sram_256x64``), and every clock gate and synchronizer
behind ``clock_gate`` and ``sync_bit``. The SRAM wrappers instantiate the project's own behavioral models of
fakeregfile_128x64 and fakeram_256x64, with the pins of their LEF. A read takes one cycle. Every control pin is active
high (``wmask_in``, ``wen_in`` and ``ren_in`` of the register file, ``ce_in`` and ``we_in`` of the RAM). The models
return X for a read without its enable, for a read of a register file word that is written at the same edge, and from
the RAM in a write cycle. A write with an unknown enable makes the whole array X. The design never uses such data,
because the counter store keeps ``ren_in`` low for an entry in flight, the key table takes the other half of a written
word from its holding register, and the log and baseline ports use read data only after a read cycle.

Floorplan
---------

The die is a wide rectangle of 1.6 to 1. The four slices stand in a row along the north side with channels of at most
12 um between them, and the channels hold no standard cells because rows that narrow get no taps. A spine along the
south side holds the top's logic. The key macros and the lookup sit at the west end of the spine beside the descriptor
inputs, the event log and the host interface sit in the middle beside the AHB pins, and the output registers sit at the
east end beside the drop stage. Every macro has a keep-out of 2.16 um, the halo to which the taps cut the rows. The
figures of this section come from the floorplan run on the trial synthesis of 2026-12-25 at commit 688f592
(``COALESCE_DEPTH`` = 8). They rest on the typical-only macro views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 44

   * - Level
     - Pin side
     - Layer
     - Ports
   * - top
     - west
     - M4
     - ``in_valid``, ``in_desc``
   * - top
     - east
     - M4
     - ``out_valid``, ``out_desc``, ``out_alarm``, ``out_tracked``
   * - top
     - south
     - M5
     - ``ahb_*``, ``window_tick``, clocks, resets, ``scan_*``
   * - slice
     - south
     - M5
     - every port, facing the spine

The slice's 340 pins are centred on its south edge at a pitch of 0.192 um, in the order of the data flow (``desc_*``,
``mark_*``, ``host_*``, ``record_*``, ``status_*``, ``window_tick``, ``scan_*``), with ``core_clk`` and
``core_rst_n`` in the middle. At the top, the 65 descriptor inputs are spread at 0.144 um over the west edge between
the key macros and the slice row, and the 67 outputs at 0.672 um over the east edge of the spine. On the south edge,
at a pitch of 0.384 um, the AHB inputs sit west of the log macros with the scan inputs beyond them, and the AHB
outputs east of the log macros with the scan outputs beyond them. ``window_tick``, the clocks, the resets and
``scan_en`` are spread between the two log macros.

Slice
~~~~~

Inside a slice, a logic column runs north from the port edge. The counter macros stand on both sides of its south
half and the baseline macros on both sides of its north half. Macros west of the column are mirrored (MY), so that all
eight pin edges face the column. The update pipeline and the coalescing buffer sit between the counter pins and the
sweeper between the baseline pins. Only the port registers and the alarm flops sit along the south edge, in a band
below the macro stacks. Each side stacks two baseline macros (42.0 um each) over two counter macros (33.6 um each),
flush with the north edge of the core, with gaps of 0.96 um (twenty M4 tracks) between them, 154.1 um in all. Without
the gaps the router left a spacing marker at the lowest read data pin of each upper baseline macro, which sat against
the obstruction of the macro below it (run route-1 in *Runs*).

The slice core is sized for 54% utilization, counted over the core with standard cells, taps and macros. The floorplan
takes the standard cell area of the synthesized netlist, adds an allowance for hold buffers and the macros, and sizes
the core so that these fill 53% of it and the taps about 1%.

.. list-table::
   :header-rows: 1
   :widths: 40 14

   * - Content of one slice
     - um\ :sup:`2`
   * - 4 counter macros, 8.36 x 33.6 um
     - 1,123.6
   * - 4 baseline macros, 16.72 x 42.0 um
     - 2,809.0
   * - standard cells of the synthesized netlist
     - 4,360
   * - hold allowance, 3,500 BUFx2 at 0.073 um\ :sup:`2`
     - 255
   * - total without taps
     - 8,548

At 53% this gives a core area *A* of 16,128 um\ :sup:`2`. The height of the slice is chosen so that the top gets its
outline of 1.6 to 1. The top's die width is four slice widths (*A* / *h*), three channels of 12 um and two margins of
2.16 um. Its height is the slice core height *h*, the 48 um spine, the slice's south and north margins (0.54 and
0.27 um) and two margins of 2.16 um. Setting the width to 1.6 times the height gives::

   1.6 (h + 53.13) = 4 A / h + 40.32
   1.6 h^2 + 44.69 h - 4 A = 0                        h = 187.3 um

The core must also be at least 178.9 um high, the 154.1 um macro stacks over a south band of 24.8 um, so here the
outline sets the height. The height is rounded up to the row grid, with the north edge of the core on the M4 track
pitch so that the macro pins sit on their tracks. The core is then 187.38 um high and 86.076 um wide, the slice
outline is 86.076 by 188.19 um, and the south band is 33.3 um high. Cells and macros fill 51.4% of the core at the
floorplan, and 52% with the taps after placement, before any hold buffer.

Top
~~~

The top's core height is the slice height plus the 48 um spine, rounded up to the row grid (236.25 um), and the die
adds 2.16 um on every side, so it is 240.57 um high. Its width is 1.6 times that height, 384.91 um, because the row of
slices (380.27 um) is narrower, which leaves about 0.16 um between each end of the row and the core edge. The die is
therefore 384.9 by 240.6 um (1.60 to 1).

The slices stand in the same orientation (R0) against the north edge of the core, on a pitch of 98.064 um, which is
the slice width plus 12 um rounded down to the M5 track, so the channels are 11.988 um wide. The spine below them is
48.06 um high. The two key macros stand at the west end of the spine, key macro 0 mirrored (MY) in the south-west
corner of the core and key macro 1 (R0) 21.6 um east of it. The two log macros stand side by side in the middle of the
spine, log macro 0 mirrored and log macro 1 (R0) 32.4 um apart about the centre of the die. In both pairs the pin
edges face the logic between the two macros. Every net between the west and east halves of the spine crosses between
the log macros below M5, and at a gap of 16.2 um global route overflowed there on the horizontal layers.

Routing layers
~~~~~~~~~~~~~~

M1 holds the cell pins and rails. Slices route signals on M2 to M6 and the top on M2 to M7, the clock trees use M4 to
M6 and M4 to M7, and M8 and M9 carry power only.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 24

   * - Clock
     - ``func``
     - ``scan_shift``
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns (100 MHz)
     - 30 ps, 10 ps
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - 75 ps, 10 ps

The two clocks are asynchronous. Every crossing is a ``sync_bit`` or a bundle held stable under a synchronized
control signal. Crossings in both directions between the clocks, and the paths from the asynchronous reset pins to the
first flop of their synchronizers, are bounded with ``set_max_delay 1000 -ignore_clock_latency``, one period of the
faster clock, and ``set_false_path -hold``, and never with clock groups.

Clock gates (``clock_gate``) cover the sweeper's datapath, the coalescing buffer entries, the record queue entries, the
key valid bits, the displacements (one gate per group, 256 in all), the configuration registers and the log staging
registers. ``scan_en`` drives the test enable of every gate. A gate whose flops have a reset value has the synchronized
reset ORed into its enable, so the reset reaches those flops with no other traffic.

Each level has one ``core_clk`` tree, and the top also has a ``fabric_clk`` tree. The tree builder would give the SRAMs
a macro tree of their own, clocked well ahead of the registers, so the SRAM clock pins leave the clock net while the
register tree is built. Each then gets a leaf buffer of its own beside it, fed from the net above the nearest ungated
leaf of its clock. The slice's tree must stay under an insertion delay target of 350 ps at SS, and its abstract
carries the delay that the routed slice has (``max_clock_tree_path``).

The tree builder balances the registers behind a clock gate only coarsely against the free ones, and gives the slices'
clock pins no delay of their own. After the tree, and again on global-route parasitics, which come within a few ps of
the routed arrivals where placement parasitics are up to 50 ps off, three kinds of sink group are brought to the mean
arrival of the level's registers at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 26 40

   * - Group
     - Arrival wanted
     - Early / late
   * - registers behind a clock gate
     - their mean at the registers' mean
     - delay buffers ahead of the gate / the gate's clock pin one level up the tree
   * - an SRAM clock pin
     - the registers' mean (``CLOCK_MACRO_OFFSET`` 0)
     - delay buffers ahead of its leaf / none
   * - a slice's clock pin (top)
     - the registers' mean less the slice's insertion delay
     - delay buffers ahead of the pin / none

The delay buffers are BUFx2 (BUFx4 ahead of a slice's clock pin, whose load BUFx2 drives with 55 ps of slew at TT),
counted at 20 ps each at SS (``CTS_DELAY_STEP``), and a group within 10 ps of its target is left alone. On signoff-3's
routed top, 245 BUFx4 delay buffers averaged 28.3 ps at SS and drew 0.60 mW at TT; as BUFx2 they averaged 23.6 ps,
with half the internal power. The free
leaves, the SRAMs' leaves and the slices' pins are never moved up the tree, since the net above is a long wire and a
trial of that swung their arrival by 40 to 140 ps from one round to the next. The clock
tree, global route, ECO and final stages report the spread of each group. The core skew across the hierarchy must stay
within 100 ps over every flop of both levels. The slice's timing views are written one corner a session, with an ideal
drive on the clock port at the transition that its driving cell gives (28.3 ps rising at FF on signoff-3's slice): the
driving cell's delay would land in every arc, and with no transition the view read the slice's input hold 9.4 ps
better than flat timing did.

Reset
-----

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each is synchronized in its own domain by a
``sync_bit`` and then registered once more, in one register per unit and per slice that is placed beside its loads.
The top's core units therefore enter and leave reset 3 to 4 core cycles after the pin, and the fabric side 3 to 4
fabric cycles after its pin. Each slice registers its ``core_rst_n`` at the port like every other input, so the
slices enter and leave reset one cycle after the top's core units. Every flop has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset, and both clocks must therefore run during a reset. Memories are not
reset.

The reset state of each domain is synchronized into the other. A reset of one domain alone returns its side of the
handshake to idle. The other side sees it, so the fabric side ends a waiting transfer with ERROR and the core side
stops acting on requests. After the reset, the core side acts only on a request that it has seen low since its own
reset, so no transfer is done twice. What each reset does at the ports is given in *Anomaly detector interface*,
section Window and reset.

Each reset must stay low for at least 20 ns, long enough for every clock, pipeline and handshake that it clears to
settle before it ends. The longest is the handshake after a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 50 12

   * - What the reset must clear
     - Time
   * - fabric reset: request low seen by the core (3 core cycles)
     - 3.0 ns
   * - fabric reset: a started access completes (3 core cycles) and the acknowledge falls (1 core cycle)
     - 4.0 ns
   * - fabric reset: acknowledge low seen by the fabric side (3 fabric cycles)
     - 7.5 ns
   * - fabric reset: synchronized reset shorter than the pin by up to one fabric cycle
     - 2.5 ns
   * - fabric reset, total
     - 17.0 ns
   * - core reset: ``core_up`` low seen by the fabric side (3 fabric cycles), request then seen low by the core
       (3 core cycles), synchronized reset shorter than the pin by up to one core cycle
     - 11.5 ns
   * - pipelines of either domain: every stage clears at the first reset edge, flops behind clock gates included,
       and the displacements at the second
     - 2 cycles

A three-cycle synchronizer time is one cycle to sample, one to the second flop and the edge at which the logic acts.
The synchronizers and the reset registers delay the start and the end of a reset by the same 3 to 4 cycles, and the
slices' port register adds one cycle to both, so they shift a reset but do not shorten it, and the figures above do
not change with them. The 20 ns minimum (20 core cycles, 8 fabric cycles) holds for both resets, alone and together,
and leaves 3 ns over the fabric case. In ``scan_shift`` the functional resets are held high.

Power
-----

The slice's grid uses M1 and M2 rails and M5 and M6 straps. The M5 straps also cross the macros and meet their M4
supply pins there, and the M6 straps are the slice's supply pins. The top repeats the rails and the M5 and M6 straps in
the spine, adds M7 straps over the whole die, over the slices too, and a mesh on M8 and M9 that carries power only.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 30

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - slice
     - M1, M2
     - 0.018 um
     - row
     - rails
   * - slice
     - M5
     - 0.12 um
     - 2.16 um
     - straps over the core and the macros
   * - slice
     - M6
     - 0.288 um
     - 4.32 um
     - straps, supply pins
   * - top
     - M5, M6
     - 0.12, 0.288 um
     - 5.4 um
     - straps in the spine, with M1 and M2 rails
   * - top
     - M5
     - 0.12 um
     - 1.35 um
     - straps over the key and log macros, in place of the spine's
   * - top
     - M7
     - 0.544 um
     - 5.4 um
     - straps over the whole die
   * - top
     - M8
     - 1.6 um
     - 5 um
     - straps over the whole die, the two rails 2.0 um apart centre to centre
   * - top
     - M9
     - 1.6 um
     - 40 um
     - three straps of a rail, 6.4 um apart, across each column of its bumps (two in the west VSS column, whose
       third would lie outside the core)

The mesh is fed from bumps on a grid of 40 um for each rail. The grids of the two rails are offset by half a pitch in
both directions. The columns are set 6 um east of centred on the die, so that a VSS column stands over key macro 0
and a VDD column 20 um east of it. The rows are set so that one row of each rail crosses the spine, 10 um either side of
its centre line. Each bump is given as three source points on each M9 strap under its 16 um pad.

The spine draws far more current per area than the slices. In the top's first route the 40 um at its west end, with
the two key macros and the key table's registers, drew 18 mW, about 9.5 W/mm\ :sup:`2`, against 4 W/mm\ :sup:`2` over
a slice. That route's grid, with bumps 50 um apart, M7 straps at 10.8 um and two M8 straps of a rail under each row
of its bumps, dropped 9.7% on VDD and 9.2% on VSS at key macro 0, since no VDD row and no VSS column reached the west
end. Trials on that routed database with other grids gave these drops (sign-off's ``ir`` check alone):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - Grid
     - VDD
     - VSS
   * - first route's grid
     - 9.7%
     - 9.2%
   * - one row of each rail over the spine, M8 pairs at 12.5 um
     - 5.3%
     - 8.0%
   * - the same with M8 pairs at 6.25 um
     - 3.3%
     - 6.1%
   * - bumps 40 um apart, columns set by the key macros
     - 3.1%
     - 3.0%
   * - and M5 straps at 1.35 um over the macros
     - 2.0%
     - 2.2%
   * - and M7 straps at 5.4 um, M8 pairs at 5 um (the grid above)
     - 1.6%
     - 1.5%

The denser M7 straps cost the top little, since its first route put 0.3% of M7's capacity to use.

The limit of 3% static IR drop per rail is shared between the levels, because their drops add. A slice has 0.5%
(3.2 mV at 0.63 V) and the top 2.5% (15.8 mV). No SRAM macro has characterized power, so each is taken as 3 mW. The 36
macros draw 108 mW, and the eight of one slice draw 24 mW, about 1.5 W/mm\ :sup:`2` over its outline of 86.1 by
188.2 um, so every IR figure is an estimate.

Modes
-----

The modes are ``func`` and ``scan_shift``. Scan is full scan, and chains never mix the two clocks. Each slice has four
``core_clk`` chains, and the top has four ``core_clk`` chains and one ``fabric_clk`` chain, 21 in all, numbered at the
ports as *Anomaly detector interface*, section Top-level ports, gives. In ``scan_shift`` both clocks run at 100 MHz,
``scan_en`` is high and every clock gate is open through its test enable. In ``func``, ``scan_en`` is low. Hold
between neighbouring scan flops is fixed at the fast corner in ``scan_shift``.

Synthesis maps every flop to a scan flop, and until the chains are stitched each scan input takes its own flop's
output, so that it stays a constrained endpoint and no tie cell is placed for it. The flow stitches the chains by
location after global placement. It orders the scan flops of each clock along a serpentine over vertical strips of the
core (10 um wide in a slice, 20 um in the top) and cuts the order into chains whose lengths differ by at most one
flop, and no chain ends on the first stage of a synchronizer. Once the clock tree is built, the chains are ordered
again under the same rules, leaf by leaf, so that neighbours in a chain share a clock leaf and a shift link sees no
skew. The placement run on the trial synthesis of 2026-12-25 at commit 688f592 gave these chains.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14

   * - Chains
     - Clock
     - Flops each
     - Flops in all
   * - 4 in each slice
     - ``core_clk``
     - 1,121 to 1,123
     - 4,490
   * - 4 in the top
     - ``core_clk``
     - 1,013 to 1,015
     - 4,058
   * - 1 in the top
     - ``fabric_clk``
     - 88
     - 88

Each level has one SDC, arranged by clock and interface, with three modes. ``func`` and ``scan_shift`` are the sign-off
modes. ``flow`` has the periods of ``func`` with ``scan_en`` left free, and the implementation stages time it, so that
they see the paths of both modes at the functional period. In ``func``, ``scan_en`` is held at 0 by case analysis. In
``scan_shift`` the case analysis sets the SE pin of every scan flop to 1 rather than ``scan_en``, because OpenSTA
passes no clock edge through an ICG whose SE is held at 1, and the gated registers would be left untimed. The top's
``scan_in`` and ``scan_out`` have budgets of 200 ps in every mode, because the chains are wired in ``func`` too, and
``scan_en`` has 200 ps in ``scan_shift``, and in ``flow`` the 9.8 ns (9.5 ns at the slice) that the shift period
leaves it.

Technology set-up
-----------------

A script builds the run-time technology set-up from the installed kit at build time. It only removes or tightens.

Cell lists
~~~~~~~~~~

Every cell of the kit that the lists below do not name is ``dont_use`` and is left out of the run-time Liberty.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14

   * - Role
     - Cells
     - Flavours
   * - signal
     - inverters, buffers and the NAND, NOR, AND, OR, XOR, XNOR, MAJ, AOI, OAI, AO and OA gates, without the xp and
       x1p sizes
     - LVT, RVT, SLVT
   * - flops
     - ``DFFHQNx1`` for mapping, ``SDFHx1`` to ``SDFHx4`` as scan flops
     - LVT
   * - clock
     - ``BUFx4`` to ``BUFx24``, the ``CKINVDC`` inverters, ``ICGx1`` to ``ICGx8DC``
     - LVT
   * - hold
     - ``HB1xp67`` to ``HB4xp67``, ``BUFx2``
     - RVT
   * - tie and physical
     - ``TIEHIx1``, ``TIELOx1``, ``TAPCELL``, fillers and decaps
     - LVT

The xp and x1p sizes are left out because their pins crowd M1 and M2 and their drive is weak at SS. LVT flops launch
about 20 ps sooner than RVT ones at SS, and with LVT flops and clock cells neither draws on the SLVT share, which is
kept for the repair of critical logic. RVT delay cells give about a fifth more delay than LVT ones of the same area at
FF, so fewer of them are needed at the SRAM inputs. ``clock_gate`` maps to ``ICGx1_ASAP7_75t_L``.

Layer RC
~~~~~~~~

The pre-route stages estimate wires with per-layer R and C. The first set comes from the kit's OpenRCX rules: R is
the rules' value for a wire of minimum width, and C the total of a wire between neighbours at minimum spacing on both
sides, with routed layers below and above it; via resistances come from the platform. The platform gives M8 and M9
no resistance, and the run-time set-up gives them 8.45e-3 and 8.89e-3 kohm/um from the rules. Signal wires are
estimated on M2 and M3 and clock wires on M5. Delay from the layer RC must be within 5% of extracted delay on 95% of
the worst thousand routed setup paths.

Each level's stages read a set fitted to OpenRCX extraction of that level's own routed database, because the two
levels route differently (on the top, M5 and M6 run together over and beside the spine's straps). Both sets come
from the clean build signoff-1, R by least squares of each net's total and C by least squares of each net's relative
error, which on signoff-1 put 99.2% of the slice's paths and 99.1% of the top's within 5% (a fit of absolute C put
82.9% of the top's there). In signoff-2, built with these sets, 99.5% of the slice's paths and 98.6% of the top's
were within 5%. M1 and M8 to M9 carry too little wire at either level and keep the rules' values. M7
carries only signal wire at the top, 1,565 um in signoff-1, under the fit's floor of 2,000 um, so it keeps the rules'
value of the densest pattern (0.0125 kohm/um, 0.238 fF/um), which errs slow for the few long top-level nets on it.
The values, the fitting method and how to fit again are in *Anomaly detector implementation flow*, section Layer RC.

Stage margins
~~~~~~~~~~~~~

The technology set-up gives each pre-route stage of each level a setup margin, which the stage's timing repair
subtracts from its slack (``repair_timing -setup_margin``). Each stage's margined WNS must be no more optimistic than
the routed, extracted WNS and no more than 50 ps pessimistic. Placement, the clock tree and global route each repair
setup to their margin, so the margined WNS of a stage whose repair reaches its margin is near zero, and the bar holds
while the routed WNS lands from 0 to 50 ps. The last margin sets where it lands, since the routed WNS has followed the
global route stage's less 3 to 18 ps on the slice and less 0 to 17 ps on the top. Each level's margins aim at a
routed WNS of about 20 to 45 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 50

   * - Stage
     - Slice
     - Top
     - What the stage does not see
   * - synthesis, floorplan
     - 120 ps
     - 120 ps
     - any wire, about 15% of an 800 ps logic path
   * - placement
     - 75 ps
     - 65 ps
     - the clock tree's skew and insertion (the tree took 30 ps from the slice's placement WNS and 36 ps from the
       top's), the 5% derate on its unshared part, and detours of the Steiner wires
   * - clock tree
     - 45 ps
     - 35 ps
     - routing detours and the coupling of crowded nets
   * - global route
     - 40 ps
     - 35 ps
     - the resistance of a large fanout net's routed tree to its far sinks, which the global routes' tree misses

The clock tree and global route stages also repair hold at FF to a hold margin beyond the 10 ps of uncertainty, so
that an endpoint left at the margin lands at the ECO's own target of 10 ps or more once routed, extracted and timed
flat. The margins are the 95% figures of the measured change from each stage's estimate to that result on signoff-2,
rounded up, for scan inputs and functional endpoints each. Functional endpoints are repaired to 14 ps at the slice's
tree and 15 ps at its global route, and to 12 and 13 ps at the top. Scan inputs are repaired at global route only, to
13 ps at both levels, each with delay cells of its own. The fit is in
*Anomaly detector implementation flow*, section Hold margins.

The setup margins come from the clean builds. At the earlier margins of 90, 60 and 55 ps on both levels, signoff-1's top
routed at +60.9 ps and its stages lay 55.6 to 69.6 ps under it, and a first try of signoff-2 routed the slice at
+52.2 ps, 50.8 to 53.3 ps under its stages. With the margins above, signoff-2 routed the slice at +37.3 ps and the
top at +19.9 ps, and their stages lay 36.5 to 39.3 ps and 18.8 to 23.2 ps under them. The stage figures of every run,
the trials behind the slice's first margins and how to set margins for a new block are in *Anomaly detector
implementation flow*, section Stage margins.

Sizes and margins
-----------------

Cells
~~~~~

The plan's estimates were 25,000 cells a slice and 13,000 of the top's own, about 113,000 placed cells in all with the
36 macros. The trial synthesis of section Coalescing depth puts a slice at 31,349 cells, 1.25 times its estimate, and
the top's own logic at 15,807, 1.22 times, so the design holds about 141,200 cells with the macros, before taps, ties
and hold buffers. The SLVT share is at most 35% of the cells of each level. A slice holds 3,932.5
um\ :sup:`2` of macros and the top 1,966.3 um\ :sup:`2` (two key macros and two log macros).

Port budgets
~~~~~~~~~~~~

A path between a top register and a slice port register has 0.50 ns outside the slice and 0.40 ns inside. Of the
1.0 ns period, 30 ps is setup uncertainty and these 0.90 ns are the legs, which leaves 70 ps for the OCV on the
unshared clock path (5% of about 300 ps, 15 ps) and the offset between the insertion delays of the two levels (up to
50 ps). In the slice's own runs its 30 ps of uncertainty is charged to the inside leg, which leaves the 0.37 ns of the
timing budget table. The flat timing of both levels checks the sum.

Timing budgets
~~~~~~~~~~~~~~

Every budget holds at SS with OCV. The figures that rest on the macro timing are estimates, because the fakeram and
fakeregfile Liberty views are typical only, and they carry a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 56 12

   * - Path
     - Budget
   * - counter macro clock to output (0.218 ns, 0.240 ns with the derate) through the forwarding select and the 40-bit
       add to the write register, an estimate
     - 0.80 ns
   * - coalescing buffer entry through the match select and the 40-bit add back to the entry
     - 0.80 ns
   * - key macro output through the 32-bit compare and the way select, an estimate
     - 0.80 ns
   * - alarm bit read, 512 to 1
     - 0.60 ns
   * - slice input pin to port register, and port register to slice output pin
     - 0.37 ns
   * - displacement read (256 to 1) and set hash to the key macro address, an estimate
     - 0.80 ns

SRAM hold
~~~~~~~~~

The macro inputs need 50 ps of hold, 55 ps with the derate, against a flop's clock to output of 29 to 39 ps at FF.
A counter macro has 80 driven inputs (its write mask is constant) and a baseline macro 74, 616 a slice, and the top's
key and log macros have 436. The plan took about five hold buffers an input, about 3,100 a slice and 2,200 at the
top, and the slice floorplan allows area for 3,500 buffers of ``BUFx2`` size. That allowance sized the frozen core
and stays as it is. The HB cells are in the hold-fix cell list, and the SRAM clock pins hang on the register tree so
that the launching flops and the macros share most of their clock path, so the macro inputs need far fewer cells
than planned. The routed slice of signoff-3 holds 175 hold cells at SRAM inputs and 2,280 in all, against 148 and
4,309 in release 1.0, where most of the cells served scan links (*Anomaly detector integration notes*, section Hold
cells). A level holds at most 2,500 hold cells, and none drives both a scan input and functional logic.

Coalescing depth
~~~~~~~~~~~~~~~~

``COALESCE_DEPTH``, a parameter of ``anomaly_slice`` with a default of 8, is the only sizing parameter, and the top
instantiates the slice without an override. Depths from 8 to 32 were accepted, to be chosen after trial synthesis. Each
entry holds an entry index, packet and byte amounts and a valid bit, with a match compare and its age bits, so the
buffer grows with the depth, and the depth moves the slice's area more than any other choice. The depth sets how many
displaced updates a sweep can leave behind before a sample has to yield to a drain, so it changes how long a sweep
keeps its cadence under a flood of distinct entries. It never changes the descriptor rate, because every update is
taken in its own cycle.

Trial synthesis at SS gave 47,272 slice cells at a depth of 16 and 40,207 at 8, when every buffer entry still had
adders of its own. The depth was set to 8, the accepted value nearest the estimate of 25,000 cells. The slice's
structure was then reworked for timing and area at the same depth, as the sections Lookup, Counter store and Sweeper
describe, and the trial synthesis of 2026-12-25 at commit 688f592 gave the figures below. The cell counts include the
macros, and the top's also the four slice instances.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 10 10 14

   * - Level
     - Cells
     - Standard cell area
     - Flops
     - SLVT
     - Estimate
   * - slice
     - 31,349
     - 4,372.7 um\ :sup:`2`
     - 4,490
     - 28.9%
     - 25,000 cells
   * - top's own logic
     - 15,807
     - 2,611.7 um\ :sup:`2`
     - 4,146
     - 19.5%
     - 13,000 cells

The slice is 1.25 times its estimate at the smallest accepted depth, so no depth inside the accepted range brings it
to the estimate, and the floorplan is sized from the synthesized area instead.

Sweep length
~~~~~~~~~~~~

A window is 1,000,000 cycles. The sweep lengths below assume every prefix of the slice is tracked. Each length, from the
tick at the slice's port to the fall of ``status_busy``, is within 5% of its figure, except at line rate, whose figure
is the worst case and lies above the lengths that occur. A slice with no prefix tracked keeps ``status_busy`` high for 3
cycles, from the second cycle after the tick at its port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 42

   * - Case
     - Cycles
     - Reason
   * - port free
     - about 1,030
     - 512 samples every second cycle, 1,024 cycles, and the fold pipeline
   * - every entry of one slice changes its alarm bit, the other slices quiet
     - about 1,540
     - 512 records at one grant every third cycle
   * - every entry of all four slices changes its alarm bit
     - about 2,100
     - 2,048 records from the four slices at one log write a cycle, so each slice gets one grant in four cycles
   * - line rate, 595 Mpps on distinct entries of one slice
     - about 2,600
     - In the worst case a sample yields every slot that an update takes, which leaves 40.5% of the two-cycle slots,
       so 1,024 / 0.405 gives about 2,530 cycles, and the fold pipeline and record stalls add the rest.

At one descriptor per cycle on distinct entries of one slice, a flood can hold a sweep back, and then only the overrun
count and the sweep length grow.
