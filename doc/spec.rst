Specification
=============

The mvpbs unit is the multi-value programmable-bootstrapping stage of one
cluster of the TFHE accelerator. It takes the accumulator that the
blind-rotation engine leaves after rotating the common test polynomial,
multiplies it by four small-integer factor polynomials, one per lookup table,
extracts one LWE sample per table and sends the samples to the key-switch
array on four credit-based result streams. It is built in ASAP7 for a 1.0 GHz
core clock, as four identical lane partitions and one hub partition under a
top level. The function, ports and registers are specified in Interfaces, and
the partition ports and the cycle of every register in Microarchitecture.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Level
     - Instances
     - Units
   * - ``mvpbs``
     - top
     - register port (``mvpbs_axi_regs``, on ``axi_clk``), core registers
       (``mvpbs_core_regs``), sequencer, factor store with one
       ``fakeram7_128x64``, reset registers
   * - ``mvpbs_hub``
     - ``u_hub``
     - ingress with its body-tap store, body terms, gather and broadcast register,
       extraction negation, four result streams with their credit registers
   * - ``mvpbs_lane``
     - ``u_lane0`` to ``u_lane3``
     - segment store with four ``fakeram_256x64``, factor registers, weight
       map, odd multiples, product trees, result register

Lane k holds segments 2k and 2k+1, each in two SRAMs used as ping-pong banks.
The four lanes are one hardened design, instantiated with no parameter
override, and each learns its number from the static ``lane_id`` input, which
is tied at the top.

The product array reuses constant multiples. A lane forms 3A, 5A and 7A of
each broadcast word once, and every product tree selects from them, with the
even multiples taken as shifts. This applies to integer multiples the reuse
of common doublings across constant multipliers described in "High Scalable
Circuit Architectures of the Hash Function Whirlpool", section 4.3.

Lane enables
~~~~~~~~~~~~

A lane accesses an SRAM or clocks a gated register only for a request at
its ports, so each of its enables follows from the slot and write schedule.
Edges are named as in Microarchitecture, Cycle reference: I is the
sequencer's issue of a slot, E0 to E6 are its stages in the lane and A is the
edge at which ingress takes a beat. An enable is high in the cycle that ends
at the edge of its access or load, and low in every other cycle while
``test_mode`` is 0. An accumulator never accesses the SRAMs of the other bank.

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - Access
     - SRAMs enabled
     - Cycle before
     - Accesses per accumulator and SRAM
   * - Write
     - the one of the write's segment and bank, ``write_enable`` high
     - A+2
     - 256, one for each offset, at either TPP
   * - Read
     - both of the slot's bank, ``write_enable`` low
     - E0 (I+2) of a read slot
     - 1,024 at TPP = 1 (four passes of offsets 0 to 255), 512 at TPP = 2

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Clock gate
     - Registers
     - Enabled in the cycle before
   * - ``g_factor[b].u_gate_factor``
     - factor register of bank b
     - the edge that samples ``fac_en`` with ``fac_bank`` = b
   * - ``u_segment_store.u_gate_e1``
     - ``rd_data``
     - E1 of a read slot
   * - ``u_gate_e3``
     - broadcast word, bank and pass
     - E3 of a slot (``bc_valid``)
   * - ``u_gate_e4``
     - odd multiples and tap selects
     - E4 of a slot
   * - ``u_gate_e5``
     - sum and carry of each tree
     - E5 of a slot
   * - ``u_gate_e6``
     - ``res_data``
     - E6 of a slot

The E3 to E6 gates open once for each slot, body slots included, which is
1,024 times an accumulator at TPP = 1 and 514 at TPP = 2. The E1 gate opens
once for each read slot. The sequencer loads an accumulator's factors once,
when it takes the bank, at the latest with the issue of the first slot, and
never while a slot of that bank is in E3. Hence ``rd_data`` changes only at
E1 of a read and ``res_data`` only at E6 of a slot, and both hold their
values in every other cycle.

The request registers at the macros have no clock gate. Their valid bits are
qualified, and their address, bank and data bits follow the ports in every
cycle.

The lane registers ``rst_n`` once more. It is in reset from the edge after it
first samples ``rst_n`` low up to the edge at which it first samples it high
again, and a request sampled there is dropped. The reset clears the valid
bits of the request registers and of E0 and E3 to E5. A write or read taken
before the reset still accesses its SRAMs, and ``rd_data`` and ``res_data``
load at the first edge of the reset for a read at E0 or a slot at E5, and not
after it. The factor and E3 registers are loaded on ``fac_en`` and
``bc_valid`` alone, whatever the reset. The sequencer and the hub enter reset
at the same edge as the lanes and drive both low after it.

Sizing parameter
----------------

``mvpbs_pkg::TABLES_PER_PASS`` is 1 or 2. It was set after the first synthesis
to the value that brings the total nearest 122,000 cells, which is 1 (the
counts are recorded in runs/, Sizing by the first synthesis).

.. list-table::
   :header-rows: 1

   * -
     - TABLES_PER_PASS = 1 (built)
     - TABLES_PER_PASS = 2
   * - Product trees in a lane
     - 2
     - 4
   * - Passes per accumulator
     - 4 x 256 slots
     - 2 x 257 slots
   * - Sustained cycles per accumulator
     - 1,024, set by compute
     - 514, set by ingress
   * - Body-tap sets
     - 2
     - 2

The hub computes the body terms from the tap set and the factors while the
first pass runs. At 1 each table's b' rides in the unused half of its pass's
last beat, so no slot is spent on it. At 2 the beats are full, and each pass
ends with a body slot that reads nothing.

Pipeline and throughput
-----------------------

The data path has nine register stages, E0 to E8, whose edges and registers
are listed in Microarchitecture, Cycle reference. The read sampled by a
segment SRAM at E0 is presented on the result port from E8, exactly 8 cycles
later, in both configurations. The latency is fixed because the key-switch
array times its key prefetch to it.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Into
     - Path
     - Placement
   * - E1
     - SRAM clock to output, route to the read-data register
     - lane, beside the macros
   * - E2
     - lane to hub, gather mux
     - top-level wire, up to about 450 um
   * - E3
     - hub to all four lanes
     - top-level wire, up to about 450 um
   * - E4
     - odd multiples
     - lane
   * - E5
     - tap select, sign, 8-to-2 carry-save reduction
     - lane
   * - E6
     - 64-bit carry-propagate adder
     - lane
   * - E7
     - lane to hub, extraction negation
     - top-level wire, up to about 450 um
   * - E8
     - result output register
     - hub, at the result pins

The sequencer issues a slot only when every stream holds a credit, and each
slot, body slots included, takes one credit from every stream. The credit
loop and the credits needed for one beat a cycle are derived in Interfaces,
Credits, and the sustained rate is stated in Interfaces, Throughput. The
testbench's workload run measures it as ``cycles_per_acc``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size
     - Place
     - Use
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0 um
     - four in each lane
     - accumulator segments, two banks a segment
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6 um
     - top, in the vertical arm
     - 256 factors, two a row

Each macro is used only through its wrapper (``mvpbs_sram_256x64``,
``mvpbs_sram_128x64``). Both macros have a typical view only. Timing derates
them by 10%, so a clock to output of 218 ps is taken as 240 ps, and every
figure that rests on them is an estimate. Neither has a write mask, so a
factor write is a read-modify-write of its row. A segment SRAM is either read
or written in a cycle, never both, and is written at most every other cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``axi_clk``
     - ``axi_clk``
     - ``clk`` divided by 2 outside the unit, rising edges on ``clk``'s,
       declared as a clock of its own port
     - 100 MHz, in phase with ``clk``

No clock is asynchronous. The register port and register file run on
``axi_clk``, everything else on ``clk``, and the lanes and the hub see
``clk`` alone. Transfers between the two clocks are timed paths with no
synchronizer, so the two trees must arrive together at the top's registers.
The ``clk`` tree is balanced against the partitions' insertion delay and
reaches the top's registers about 930 ps after its port at SS, while the
``axi_clk`` tree alone takes about 170 ps. The tree builder does not balance
across clocks, so a chain of the tree's buffers follows the ``axi_clk`` port.
It is as long as evens the offset of the two trees' mean arrivals at SS
against the one at FF, since the chain is all cell delay and the ``clk`` tree
partly wire.

The builder balances the partitions' clock pins on the insertion delay in
their timing views, but the top's own registers end up later, since their
leaves gain a stage after the build. Port budgets at the top count from the
mean arrival of the top's registers, so after the tree each partition's
clock pin gets a chain of delay buffers that brings the middle of its
view's shortest and longest clock path to that mean at SS. The tree, the
alignment and the repair after it time the clock wires on M5's RC. The
top's global route assigns the layers of its most critical 10% of nets by
resistance. On that route the hub's clock pin arrived at 376.9 ps at SS,
where M3's RC had read 497.1 ps (run 124). Leaf buffers of
the factor store's gated stage clocks are split so that no leaf drives
registers more than 20 um apart, and each leaf buffer is placed over its
registers.

The partitions' insertion delays are kept close, so that the top's tree
brings every partition's registers to one arrival with few delay buffers.
The lane's tree is built
by the tree builder. The hub's 400 um strip has one clock pin at its left
end and clock gates whose registers lie up to 300 um apart, which the
builder cannot balance, so the hub builds its own tree
(``build_clock_tree`` in ``flow/mvpbs_hub.tcl``). A buffer takes the clock
to the middle of the strip, and a balanced binary trunk ends in eight taps,
50 um apart. Under each tap, branch buffers drive at most eight leaves. A
leaf drives at most 12 registers within 16 um: for gated registers it is a
clone of their clock gate, with the gate's enable, and for the free-running
registers a buffer. Every register is therefore the same number of stages
from the port, and a clock gate is clocked only one stage before its
registers. Leaf and branch sizes are then chosen to even out the arrival.

Each clock has its own synchronous, active-low reset (``rst_n``,
``axi_rst_n``). A reset passes one register at the top, and each partition and
the top's core logic register it once more. What each reset does alone or
together, and its minimum length, is specified in Interfaces, Resets.

The modes are func and shift. Full scan replaces every flip-flop with a scan
flip-flop, and chains are stitched by placement location, 13 in all: two in
each lane, three in the hub and one for each clock domain at the top. Their
numbering is given in Interfaces, Ports. In shift mode ``scan_en`` and
``test_mode`` are 1. Clock gates are ICG cells behind ``mvpbs_clock_gate`` on
the lane and hub pipeline registers, enabled by the stage valid bits and held
open by ``test_mode``.

Floorplan
---------

The outline is an L. The engine's twiddle store, placed earlier, takes the
top-right 30% of a 1.5:1 bounding box, and nothing of this unit lies in that
notch, on any layer.

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
     - At RTL freeze
   * - Bounding box
     - 420 x 280 um
     - 414.72 x 276.48 um (114,663 um2)
   * - Notch
     - 260 x 135 um
     - 254.83 x 135.0 um (30.0% of the box)
   * - Vertical arm, width
     - 160 um
     - 159.89 um
   * - Bottom strip, height (margin, hub, channel, lane, margin)
     - 145 um
     - 141.48 um
   * - Channels between partitions
     - 12 um at most
     - 8.64 to 10.8 um

The outline at RTL freeze is derived from the routed lane of the first full
pass. Its cells and taps (4,628 um2 at 45.4%) at the target of 46% and its
four SRAMs need 12,870 um2 of core, which is 125.01 x 105.84 um at the width
that holds the SRAMs and pins. The bottom strip is then a 2.16 um margin, the
hub at its 21.6 um track height, the 10.8 um channel above it, the lane row
and a 1.08 um core margin below the notch. The box height follows from
114,663 um2 at 1.5:1, and the notch takes the rest of the height above the
strip and 30% of the box. Lane 0 and the factor SRAM then fit left of the
notch with a 2 um gap, a 9.2 um channel and a 6.9 um margin. The goal is a
box of at most 115,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Block
     - Place
     - First cut
   * - ``u_hub``
     - strip along the bottom edge, under lanes 1 to 3
     - 400 x 21.6 um
   * - ``u_lane1``, ``u_lane2``, ``u_lane3``
     - side by side above the hub, left to right, R0
     - 125 x 105 um each
   * - ``u_lane0``
     - vertical arm, above ``u_lane1`` and offset to the right, R0
     - 125 x 105 um
   * - top logic, factor SRAM
     - vertical arm left of ``u_lane0``, above it, and the channels above and
       below the lane row
     - about 4,000 um2

Lane 0 is offset to the right so that its bus to the hub spreads over lane 1
and the channel beside it. No top-level cell is placed in the gaps between
the lanes of the row or beside lane 3. A cell there could reach the rest of the
top only through the channels above and below the row, since over a lane the
top has only the vertical M7. The first global routes of the top overflowed on
such nets, the clock tree's root among them.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Ports
     - Place
   * - ``in_data``
     - notch, horizontal inner edge
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_ready``
     - notch, at the inner corner
   * - ``res0_*``, ``res1_*``
     - bottom edge, below ``u_lane1``
   * - ``res2_*``, ``res3_*``
     - bottom edge, below ``u_lane2`` and ``u_lane3``
   * - ``s_axi_*``, clocks, resets, ``scan_*``, ``test_mode``
     - left edge, beside the top logic

Each ingress group drops on M7 to the hub below the lanes it feeds, so no
write data runs along the hub. Each port lies straight above its hub pin, or
as near to it as the edge allows: the hub pins of words 0 and 1 lie left of
the notch's corner, so these words take the first tracks right of it, in the
order of their hub pins, and drop over the left end of lane 2. The controls
enter at the inner corner, straight above their hub pins. The notch's
horizontal edge has no rows, so ingress drops to the hub with no cell on the
way until the clock tree stage, which puts a buffer beside each hub pin in the
rows above the hub. Words 0 and 1 first entered on the vertical edge above
lane 0, which ends 2 um short of the notch; their nets ran 110 um down that
gap on M3 and then 123 um to the hub, with 133 ps of wire delay and -44.3 ps
at SS once routed (run 190). The controls' port buffers sit at
the notch, 119 um above their hub pins, and get a second buffer beside the
hub pin likewise, so that the hub sees a sharp edge (its view's setup on
``in_valid`` rises from 85 ps at a sharp edge to 112.6 ps at the 128 ps that
one buffer gave over the whole drop, run 181). Each result stream leaves the hub straight down
to its pins, below the lane that feeds it. The top has no rows under the
hub, so the result ports get no port buffer of the top's: the hub's own
output buffers drive them over the 2.16 um below the hub (run 124).
Sign-off's electrical check counts a partition pin as logic, so it fails
``port_buffers`` on these 587 ports (run 186); this is listed in
signoff/pending. Every lane has all its pins on its
bottom edge, on M5, facing the hub. At TABLES_PER_PASS = 2 a lane has 1,125
pins, 43% of the 2,604 M5 tracks along that edge. The hub has the result
streams and their credits on its bottom edge and every other pin on its top
edge, with the sequencer's ports at its left end.

Inside a lane, the four SRAMs are placed along the top edge as two mirrored
pairs, one pair a segment, with the pin edges of each pair facing each other.
The product trees sit between the SRAMs and the pin edge, so the broadcast
enters at the bottom and fans out upward into every tree.

Routing
~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. Over a partition
the top has only M7, which is vertical, so every horizontal top-level route
runs in a channel.

Every lane needs every segment, so each of the 516 broadcast nets
(``lane_bc_*``) crosses every vertical cut between lanes. With the write command,
the body-tap bus and control, a cut along the hub carries about 640 nets. They
run horizontally on M4 and M6 in the hub and in the channel above it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in the 20.5 um hub core
     - Tracks in the 10.8 um channel
   * - M2
     - 0.039 um
     - 526
     - 277
   * - M4
     - 0.048 um
     - 427
     - 225
   * - M6
     - 0.064 um
     - 320
     - 168
   * - Total
     -
     - 1,273
     - 670

The M4 and M6 tracks of both hold the 640 nets at 60% before the hub's own
wiring and its M6 straps, and M2 serves mostly the hub's own wiring. Neither the hub nor the channel alone can carry the broadcast. With
the whole broadcast inside a 17.3 um hub, the cut needs about 640 of its 550 M4
and M6 tracks, and the hub's first global route was still removing overflow
after 42 of its 50 extra iterations, when it was stopped. The broadcast is
therefore split in halves:

.. list-table::
   :header-rows: 1

   * - Half
     - Hub ports
     - Route
   * - bits 255 to 0
     - ``lane_bc_low``, a pin group under each lane
     - along the hub, inside the partition
   * - bits 511 to 256
     - ``bc_high``, once, under the lane whose read data each bit carries
     - in the top's channel above the hub, one net to four lanes

The hub's cut then carries the low half and about 130 other nets, and the
channel the 256 nets of the high half and the 128 of the factor bus (57% of
its tracks). At 8.64 um the channel held 48% of its tracks for the high half
alone, and the top's first global routes overflowed there, so it is 10.8 um. The hub is 21.6 um
high, since at 19.4 um its own wiring still overflowed M2, M4 and M6. Each high-half
bit is a single top-level net, so it crosses each cut once. The read and factor commands to lanes 2 and 3 run in the channel
above the lanes and drop on M7, to keep them out of this cut.

Lane 0 reaches the hub on the top's M7 over lane 1. Its 975 nets to the hub
(at TABLES_PER_PASS = 2) and ingress words 0 and 1 make about 1,100 nets,
against 2,140 M7 tracks over lane 1 and the channel beside it, about 52%
before the via stacks. The top has no M7 straps, so M7 over lane 1 carries
only these nets and the vias down to the partitions' supply pins. Those via
stacks are held to two columns of cuts. At the full width of an M9 strap their
M7 pads closed 1.6 um of every 5 um of M7 over the partitions.

The global router takes the top routing layer over a macro as blocked, because
nothing above it leads out, so with M7 as the top layer it saw no M7 capacity
over the partitions and put lane 0's bus on the blocked M5. The top's global
route is therefore given M8 at zero capacity, and detailed routing stops at
M7. Run 043 records the effect.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Supply connection
   * - ``mvpbs_lane``, ``mvpbs_hub``
     - M1, M2
     - M5, M6
     - supply pins on M6
   * - ``mvpbs``
     - M1, M2 in the top's own rows
     - M8, M9, with M7 vias only
     - micro-bumps, each rail on its own 50 um grid, VDD from x = 12.5 um and
       VSS from x = 37.5 um

Sign-off feeds the top from points on the straps under each bump pad. The
static drop limit of 3% per rail is divided between the levels, since their
drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - At 0.63 V
   * - ``mvpbs``
     - 2.5%
     - 15.8 mV
   * - each partition
     - 0.5%
     - 3.2 mV

IR drop is analysed at SS, with 3 mW for each ``fakeram_256x64`` and 1.5 mW
for the ``fakeram7_128x64``.

The grid is sized from the power of the first full pass (run 060, 190.4 mW
in all, 302 mA a rail at 0.63 V).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane current
     - 41.0 mW, 65 mA a rail
   * - Hub current
     - 14.3 mW, 23 mA a rail
   * - Partition straps
     - M6, 0.288 um, one pair every 5.4 um (20 a rail in a lane, 4 in the hub)
   * - Partition M5 straps
     - 0.12 um, one pair every 2.7 um in a lane and in the hub.
       At 5.4 um the rails of the lane's first SRAM channel met a single VSS
       strap, 5.2 um from their end (run 112, 0.671% on VSS), and the hub's
       top rows read 1.12 mV midway between two straps (run 182, 0.528% on
       VDD and 0.551% on VSS); at 2.7 um the hub's scratch run 184 read
       0.269% on VDD and 0.274% on VSS
   * - Partition supply pins
     - each strap as pins of at least 12 um, 0.1 um apart: 200 a rail in a
       lane (0.33 mA each), 132 in the hub (0.17 mA each)
   * - Stacks onto the partitions
     - M6 to M9 at every whole crossing of an M9 strap, 3 x 4 cuts at 98 nm on
       V6, V7 and V8, 1.9 ohm a stack
   * - Top straps
     - M8, 1.6 um every 10 um a rail; M9, 2.0 um every 6 um a rail
   * - Stacks in the top's rows
     - M5 to M8, 78 nm cuts, six rows at most; M8 to M9, 114 nm cuts
   * - Bumps
     - each rail on a 50 um grid, VDD columns from x = 12.5 um and VSS
       columns 25 um to their right, every pad inside the die, both with a
       row at y = 12.5 um over the hub

The solver draws a partition's current at the middle of each of its supply
pin shapes. A strap given as one pin sends all of its current, 3.3 mA in a
lane, through the stacks nearest its middle, so the pins are cut into pieces
that each hold one whole M9 crossing, and a stack carries 0.33 mA or less
(0.6 mV). Most of the top's drop is then in M9 between a bump and the
stacks it feeds. A bump of the 50 um grid serves about 2,500 um2, and the
straps under its 16 um pad carry its current out to 25 um. The rows at
y = 12.5 um put a bump of each rail over the hub, whose current otherwise
reached the nearest VSS bump through 25 to 45 um of M9. The left channel,
13.8 um wide beside lane 1, holds the factor store and the clock tree's first
buffers. With the VDD columns at 25 um and the VSS columns at 50 um, its
current reached the nearest VSS pad through 28 um of M8, and the factor
store's SRAM dropped 19.7 mV on VSS (3.13%, run 195). With the columns 12.5 um
further left, the nearest VSS pad is 16 um away, and the same layout drops
13.2 mV on VSS (2.10%) and 9.71 mV on VDD (1.54%, run 197).

Budgets
-------

Stage timing
~~~~~~~~~~~~

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF with 8 ps of
uncertainty. Both carry 5% derates on cells and nets. Logic is mapped to LVT.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - 30
   * - Flip-flop setup, about
     - 30
   * - 5% derate on the remaining path
     - 45
   * - LVT flip-flop clock to output (``DFFHQNx1_ASAP7_75t_L``, SS)
     - 78
   * - Logic and wire in a stage, about
     - 815

In the stage into E1 the SRAM's 240 ps replaces the flip-flop's clock to
output, which leaves about 650 ps for the route to the read-data register.
The stage into E6 must keep at least 300 ps of setup slack in the base design,
reserved for the rounding change.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, so
insertion delay is not charged to them. Every port register is therefore
placed at its pins and clocked near that mean.

.. list-table::
   :header-rows: 1

   * - Top-level ports
     - Mode
     - Delay outside, max
   * - ``in_*``
     - func
     - 400 ps
   * - ``resK_*``
     - func
     - 450 ps
   * - ``s_axi_*``
     - func
     - 1,000 ps
   * - resets and every other port
     - func
     - 500 ps
   * - every port
     - shift
     - 3 ns

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF, at every level.

Every transfer between partitions, or between a partition and the top's
registers, is registered at both ends, so the period is split between the
sending partition, the top-level wire and the receiving partition. A
partition gets the following budgets in func mode. Minimum delays are in
parentheses. A sender's own minimum output delay is 0, so that hold never
rests on wire between levels. The hub's minimum input delays are derived
below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 12 32

   * - Level
     - Ports
     - Input delay
     - Output delay
     - Split
   * - ``mvpbs_lane``
     - ``wr_*``, ``rd_*``, ``fac_*``, ``bc_*``
     - 650 (0) ps
     -
     - driving register and wire of up to about 450 um, leaving 350 ps in
       the lane to reach the registers at the macros
   * - ``mvpbs_lane``
     - ``rd_data``, ``res_data``
     -
     - 700 (0) ps
     - wire and the hub's gather mux or negation, leaving 300 ps for the
       lane's register and route to its pin
   * - ``mvpbs_lane``
     - ``rst_n``, ``lane_id``
     - 500 (0) ps
     -
     - reset register at the top, ``lane_id`` static
   * - ``mvpbs_hub``
     - ``lane_rd_data``, ``lane_res_data``
     - 400 (20) ps
     -
     - the lane's 300 ps and about 100 ps of wire from the lane above,
       leaving 600 ps for the run along the hub to the gather register or
       the negation
   * - ``mvpbs_hub``
     - ``lane_wr_*``, ``lane_bc_*``
     -
     - 450 (0) ps
     - about 100 ps of wire to the lane above and the lane's 350 ps, leaving
       550 ps for the run along the hub to the pin group under each lane
   * - ``mvpbs_hub``
     - ``bc_high``
     -
     - 550 (0) ps
     - about 200 ps for up to 300 um in the channel above the hub and the
       lane's 350 ps, leaving 450 ps for the gather register and its pin
   * - ``mvpbs_hub``
     - ``slot_*``, ``fac_*``, ``bank_release*``, ``credit_live``,
       ``enable``, ``rst_n``
     - 550 (20) ps
     -
     - top register and wire across the top
   * - ``mvpbs_hub``
     - ``acc_*``, ``frame_error``, ``ingress_waiting``, ``credit_pulse``
     -
     - 550 (0) ps
     - wire across the top and the sequencer's input logic
   * - ``mvpbs_hub``
     - ``in_*``
     - 500 (0) ps
     - 500 (0) ps
     - the top's 400 ps and about 100 ps of wire from the notch
   * - ``mvpbs_hub``
     - ``resK_*``
     - 500 (0) ps
     - 500 (0) ps
     - the top's 450 ps and about 50 ps of wire to the bottom edge
   * - every level
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out`` in shift mode
     - 3,000 ps
     - 3,000 ps
     - the shift budget

The hub's minimum input delay on a port is what flat timing of the whole
top leaves between the driving register's launch and the hub's hold check,
counted from the hub's mean clock arrival::

   m = t_co - 0.1 u - s

t_co is the driving level's clock to output at the hub's pin, early. u is
the hub's branch of the top's tree after its split from the driver's, on
which the 5% OCV takes the launch early and the capture late. s is the time
by which the hub's registers trail the driver's at the same corner. The 5%
on the hub's own tree is already in the hub's check, whose reference
register is taken early and whose capturing register late. Hold is checked
at SS and FF, and FF binds. The top's tree is balanced at SS, so s comes
from the two trees' different ratios of arrival at FF to arrival at SS.

.. list-table::
   :header-rows: 1

   * - Term
     - FF
     - SS
     - Source
   * - t_co, lane (``rd_data`` and ``res_data`` registers, inverter and
       output buffer)
     - 47 ps
     - 92 ps
     - flat timing, run 061, lane 1 into the gather and the extraction
   * - u, the hub's branch after its split from the lanes'
     - 101 ps
     - 155 ps
     - flat timing, run 061, with the hub's four delay buffers
   * - s, on the hub's tree at CTS
     - 15 ps
     - 0 ps
     - hub 220 of 336 ps (run 073), lane 175 of 286 ps (run 053)
   * - s, on sign-off's extraction
     - 21 ps
     - 0 ps
     - hub 249 of 371 ps (run 079), lane 175 of 286 ps (run 053)
   * - m for the lanes' inputs
     - 16 to 22 ps
     - 76 ps
     -
   * - t_co, top port and the top's input buffer
     - 11 ps
     -
     - flat timing, run 061, ``res2_credit``

The hub takes 20 ps on ``lane_rd_data`` and ``lane_res_data``, from the
tree at CTS. On sign-off's extraction the bound is 16 ps with the top's
tree of run 061, and u falls once the top drops the hub's delay buffers.
The top's registers reach the hub no sooner than the lanes' (79 ps for
``slot_pass[1]`` at FF in run 061), so ``slot_*``, ``fac_*``,
``bank_release*``, ``credit_live``, ``enable`` and ``rst_n`` take the same
20 ps. Ports that come straight from the top's ports (``in_*``,
``resK_credit``, scan) keep 0, since their t_co is below the OCV and skew
terms. Shift mode uses the same minimum delays, since its hold paths are
the same.

Area and cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells at RTL freeze, routed
     - Instances
     - Utilization
   * - ``mvpbs_lane``
     - 24,000
     - 34,159 (run 053)
     - 4
     - 46%
   * - ``mvpbs_hub``
     - 17,000
     - 22,660 (run 054)
     - 1
     - 50%
   * - ``mvpbs``, own logic
     - 9,000
     - 7,719 (run 060)
     - 1
     -
   * - Total
     - 122,000
     - 167,015
     -
     -

The estimate was made before the RTL. The routed counts hold scan
flip-flops, the clock trees, and hold and repair buffers, which the estimate
left out (1,815 hold buffers in a lane and 4,583 in the hub at the first
pass). Each level stays under its ceiling of twice the estimate.

Utilization is standard cells and taps, without fill or decap, over core area
less macro area, measured on the routed database. A partition is sized so
that its routed utilization is at least its target. Each level's cell
ceiling is twice its estimate. SLVT cells are used only on paths that need
them and make up at most 32% of the cells at every level.

The outline and partition sizes are derived again from the first synthesized
netlist, in this order:

#. Lane: core area is cell and tap area over 46%, plus the four macros and
   their halos. The width holds the four SRAMs along the top edge and the
   pins along the bottom edge.
#. Hub: the height comes from the track budget above, and the length from
   three lanes and two channels. The area must hold the hub's cells at 50%.
#. Bottom strip: hub, channel, lane height and channel.
#. Arm: lane 0's width plus the top logic's strip.
#. Box: the width is set by the hub strip and the height by the 1.5:1 ratio.
   The notch must stay at 30% of the box, which is met by trading lane height
   against lane width.

These sizes are derived again from the routed areas of the first full pass.

ECO provisions
--------------

After netlist freeze, floorplan, pins, macros and clock trees are frozen.
Each change adds or moves at most 300 cells in each partition and at the top,
and its new flip-flops go on existing clock leaves and scan chains.

Rounding
~~~~~~~~

Every delivered mask value becomes a' rounded half up to its top 16 bits,
with the low 48 bits cleared. Body values are not rounded. The lane rounds C
in E6, before the hub negates it. It therefore rounds half down (bit 47 is
added to bits 63 to 48 only when bits 46 to 0 are not all zero) for every
value but a'[0], which it rounds half up. The change is a 16-bit increment, a
47-input OR and tie cells for the cleared bits, about 60 cells a value and
under 300 a lane. It uses the slack reserved in the stage into E6.

a'[0] is lane 0's segment-0 value at offset 0 in every table. No lane port
marks offset 0, so the lane carries it from its own read request register to
E6: a read at offset 0 marks a'[0]. At TABLES_PER_PASS = 1 the body terms
are formed in the hub and never pass the lane's rounding.

Overrun flag
~~~~~~~~~~~~

A sticky status bit is set when ingress waits at the start of a buffer that
has not been released. It is one flip-flop on ``clk`` at the top, on a leaf of
the sequencer's clock tree, set from the hub's ``ingress_waiting`` with
priority over its clear from the register port, and read back to
``axi_clk`` as a timed path. It takes the reserved STATUS bit 1, beside the
live WAITING bit, and needs no port or signal that the base design lacks.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Levels
     - Modes
     - Corners
   * - ``mvpbs_lane``, ``mvpbs_hub``, ``mvpbs``
     - func, shift
     - SS, TT, FF

The limits of each level stand in ``signoff/NAME.limits.toml``. The
``signoff`` command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets
and clock arrival at port registers, slew, capacitance and fanout, placement,
routing, antennas, the power grid, static IR drop, DRC and LVS. The project's
own scripts cover the rest:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift
     - a pattern shifted through every chain
   * - four-state simulation
     - no control output is unknown after reset (Icarus)
   * - flat timing
     - the top with every partition's routed netlist and parasitics
   * - utilization
     - each partition against its target, on the routed database
   * - channels
     - every channel between partitions against the limit
   * - Vt mix
     - SLVT share of cells at every level
   * - latency
     - SRAM read to result port on the netlist
   * - lane enables
     - each SRAM and clock-gate enable of a lane against Lane enables, on
       the RTL
