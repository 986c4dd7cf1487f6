Clock tree and routing of the first RTL
=======================================

These runs took the placed design of the RTL of 55,528 synthesized cells through the clock tree,
global and detailed routing, fill, the final views and the GDS. From the clock tree on, every stage
loads the SS and FF libraries. Setup is repaired at SS, hold at both corners with a 10 ps margin. A run
from the placed database to the GDS takes about three minutes at 4 threads.

Results
-------

=================== ========= ========= ========= ============= ===== ============ ===========
stage               WNS (ps)  TNS (ps)  hold (ps) overflow      DRC   std cells    area (um2)
=================== ========= ========= ========= ============= ===== ============ ===========
detailed placement  +21.0     0         -4.0                          74,905       10,445
clock tree          +30.0     0         +10.0                         78,850       10,813
global route, raw   -6.8      -44.7     -6.3      73 edges
global route        +23.5     0         +10.5     84 edges                         11,082
detailed route      +30.0     0         +7.4                    0     82,898       11,082
final, extracted    +29.3     0         +7.5                    0     82,898       11,082
=================== ========= ========= ========= ============= ===== ============ ===========

Slack is the worst over SS and FF on the flow's merged mode. Placement times ideal clocks and the later
stages propagated ones. Cells count neither taps, fill nor macros. The final layout also holds 9,820
taps and 139,816 fill cells.

- The register tree has 1,075 SLVT buffers, with 309 to 328 ps of insertion delay at SS and 52 ps of
  clock slew at the registers. The timer puts the registers 71 ps apart, derates included.
- Hold repair added 5,952 cells in all (366 um2, 3.3% of the standard cell area). Of these, 287 cells
  (16.9 um2) sit at SRAM inputs and 5,665 (349.0 um2) elsewhere, mostly on scan shift paths.
- No net driven by a flop, macro or clock gate is over 120 ps. 215 other nets lie between 120 and
  160 ps.

The layout tool's own lines for the tree, the global route and the detailed route of this run are in
tools/logs/route_first.txt.

Macro clock branch
------------------

The SRAM clock pins are taken off the clock net before the tree is built, so that the builder does not
balance them with the flops. Each macro row then gets a tree of its own from a root buffer that hangs on
an ungated net of the register tree. The root is placed at the driver of the tapped net, and every
ancestor net of the row's median channel flop that leaves room for the branch is tried in turn.

A first version gave each facing pair its own buffer on a nearby tree net. The long stubs to those
nets slowed the register tree itself (flop arrivals rose by up to 67 ps) and left input slews of up to
490 ps at the pair buffers, so the leads ranged from -80 to +52 ps. With a built tree for each row the
macros of a row lie within 5 ps of each other.

=========== ========================= ================ ================ ===============
row         tapped net                lead at FF,      lead at FF,      lead at SS,
                                      clock tree (ps)  final (ps)       final (ps)
=========== ========================= ================ ================ ===============
north       clknet_1_0_0_clk          26 to 31         28 to 32         52 to 56
south       clknet_2_0__f_clk         33 to 34         39 to 42         69 to 73
=========== ========================= ================ ================ ===============

The lead is the mean clock arrival of the 138 channel flops that drive a macro's inputs less the
macro's own. The north row falls short of the planned 40 ps: its best tap gave 28 ps (the root net gave
27 ps), because its branch runs some 230 um from the tree's root area. The next tap of the south row
gave 74 ps. Hold repair still put 287 cells (16.9 um2) at SRAM inputs, 173 in the north row and 114 in
the south row.
In an early run whose macros were clocked level with their flops (leads of -15 to +14 ps), hold repair
put 901 cells at the SRAM inputs.

Global route
------------

On the first routed layout, with the stock reserve of a quarter on every layer, 379 gcell edges exceeded the adjusted capacity,
211 of them on M6 and 118 on M4, all at the corners of the macro rows where the channels open into the
logic band. Over the SRAMs M6 is the only horizontal routing layer, and its supply straps are already
counted as blockages. We cut the reserve on M4 and M6 to 0.15, which left 73 edges over the adjusted
capacity, all with free tracks, and started the detailed route on that. It ended with no violation.
The overflow is therefore not zero as reported, and the hotspot at the south row's tops remains.

Hold was first repaired in the same incremental session as setup. The final reroute of that session
then cost up to 12 ps, and one end missed hold by 2.5 ps. Setup is now repaired and rerouted first,
and slew and hold are repaired on the new routes.

Pins, port buffers and fill
---------------------------

- The first detailed route ended with 939 violations, all at the west and notch pins. The west pins
  were off the M4 track grid, and the notch pins touched the notch, which the router counts as an
  obstruction. The floorplan now puts every pin on a track of its layer and sets the notch pins back
  0.1 um more, after which the route was clean.
- A partial sign-off of the first routed layout failed ``electrical`` only, because 39 ports met logic
  with no buffer. The clock tree stage now runs ``buffer_ports`` (688 buffers) and puts a buffer on
  ``test_mode`` by hand, since that port is held by case analysis in the flow's mode.
- With filler cells alone the fill came to 773,699 instances. Decap cells now take most of each gap,
  which gives 139,816. That first layout, with decaps, passed ``drc`` (144 of 720 windows), ``lvs``,
  ``routing``, ``slack``, ``clocks`` and ``crossings`` in sign-off.

B0 count
--------

On the final database, in a scratch session, with 10 ps of hold uncertainty at both corners and a
120 ps limit on every net:

- No end misses hold at SS or FF. The worst hold slack is +2.45 ps.
- 229 pins lie over 120 ps. Repair against the new limit resized 213 cells and added 2 buffers.
- B0 would thus add 2 instances. Its cap of 3% more instances is 2,487 on the 82,914 cells of this
  layout (taps and fill aside), or about 1,600 on the planned 51,500.

Not checked
-----------

The macro branch's lead and the B0 figures come from the layout tool's timer on extracted parasitics,
with the SRAM's typical-only view, and are estimates. B0's resized and new cells were neither
legalized nor routed in that session.
