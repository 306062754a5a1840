Top clock tree
==============

core_clk enters at the middle of the north edge. A trunk of BUFx12f cells,
34 um apart, runs straight down the spine to the point midway between the
four slice clock pins (123.984, 102.612). There one buffer drives an arm
buffer on each side of the spine, 2 um in from the slice edges, and each arm
drives a leaf buffer level with each slice clock pin. The top's own
registers, clock gates and register files hang on a tree of their own, fed
from whichever trunk net brings their mean arrival nearest to the slices'
registers. The slices' registers are counted at their clock pin plus the
midpoint of the shortest and longest clock tree path in the slice's SS view.
A delay line on the early side closes what remains. Trunk, H and delay line
are kept from repair.

First tree
----------

The first run built the top's tree with the tree builder told the nets to
build on (the tap and every gated net below it). The four slice pins arrived
within 1 ps of each other, but gated branches were not balanced against free
ones. On the routed top the 26 free registers came 190 ps before the rest::

  REG u_core_reset.u_sync.meta$_DFF_P_/CLK 280
  (7,600 gated registers between 380 and 530 ps)

The top's first sign-off run then failed the port register skew::

  fail port_skew/func/SS/core_clk: 0.18647 ns (at most 0.0625), u_core_reset.u_port_sync.rst_n_out$_DFF_P_/CLK at 0.286, mean 0.4724

The top's tree now comes from the builder's own run on the clock port, with
the slice pins taken off first, and the trunk and H are laid beside it. That
tree balances the free registers with the gated ones. The same run showed
core_rst_n driving the reset synchronizer directly, since repair after the
tree had taken out its port buffer, so every input port that repair leaves
without a buffer now gets one back.

======================  ==========  ==========  ==========  ============  ============
run                     WNS (ps)    TNS (ps)    hold (ps)   top (ps)      slices (ps)
======================  ==========  ==========  ==========  ============  ============
cts-top-1               +38.1       0           +13.3       523.5         521.1
cts-top-2               +108.1      0           +13.3       426.2         413.7
======================  ==========  ==========  ==========  ============  ============

The last two columns are the mean register arrivals at SS on placement
estimates. On the routed top with extracted wires (cts-top-2 through
finish), the top's registers lie between 389 and 445 ps, with a mean of
405 ps, and the slices' clock pins at 212 to 213 ps, which puts the slices'
registers between 383 and 430 ps. The hold buffers at the tree stage fell
from 3,055 to 2,238.
