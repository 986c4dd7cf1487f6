Speed grade clock tree
======================

The grade's register tree is built by the same stage as A0's, with two settings of its own: the trunk
from the clock pin to the first branch takes BUFx24 (a BUFx4f there read 124.5 ps on global routes,
over the grade's 120 ps), and each SRAM is tuned against its own channel flops (SRAM clock lead for
the speed grade). The plan sets a target of 320 ps of free-tree insertion at SS, so that the derates on
the part that two registers do not share cost the worst path about 30 ps.

``make clock-skew`` on the grade's signed-off layout (commit e2fd8f9) with sign-off's extraction gave::

    tree   clk: registers from 318.9 to 337.9 ps, spread 18.9
    local skew, capture later than launch: 17.0 ps, u_suffix_builder.requested[6]$_DFF_P_ to u_suffix_store.wdata[256]$_DFF_P_
    with derates, setup sense (launch late, capture early, less the common path): 44.1 ps, common path 17.1, on-chip variation 29.7
    tree: 1290 buffers and 40 clock gates; clk insertion at SS 327.9 ps mean; clock power at SS 13.50 mW (inputs toggling once in ten clocks)
    CLOCK SKEW WITHIN BUDGET

=================================== ================== ================== ==================
figure                              A0, release 1.2    grade              target
=================================== ================== ================== ==================
free-tree insertion at SS           327.2 ps           327.9 ps           320 ps
OCV on the worst setup pair         about 28 ps        29.7 ps            about 30 ps
gated branches against the free     -4.7 to +8.0 ps    -7.7 to +4.2 ps    10 ps
tree, SS
local skew, SS / FF                 15.2 / 12.9 ps     17.0 / 11.9 ps     30 / 20 ps
spread of register arrivals, SS     21.7 ps            18.9 ps            40 ps
clock buffers                       1,108              1,290
clock power at sign-off's workload  6.1 mW             8.1 mW
=================================== ================== ================== ==================

The insertion misses its target by 7.9 ps while the OCV it costs stays at the plan's 30 ps. The tree
has the same depth as A0's over the same die and sink count; the BUFx24 trunk and the larger number of
registers (13,630 against 12,308) add buffers. Clock power rises by a third: 12.5% from the clock and
the rest from 182 more tree buffers and 1,322 more registers. No trial was made to cut the insertion
further, so the miss is open.
