Klamath-RBM integration
=======================

``klamath_rbm`` is a hard block of 283.392 x 178.200 um in ASAP7, placed
once in each of the eight system cache slices. Its signal pins sit on the
south and west edges, the core clock and reset pins in the middle of the
south edge, and its supply pins are M9 straps across the whole block. This note
gives what the slice needs to place, connect and time it. The behaviour at
the ports and registers is in *Klamath-RBM interface*, and the budgets are
derived in *Klamath-RBM specification*, Budgets.

Hand-off views
--------------

Each revision's views are built by make from its routed database and
written to one folder (``build/views/base`` for the base revision)::

    make views VIEWS_DB=build/flow/final.odb VIEWS_GDS=build/flow/final.gds VIEWS_OUT=build/views/base

The ECO revision names its own database, GDS and folder in the same
command, and ``make views-all`` builds both (the ECO revision's from the
ECO flow's build, ``ECO_BUILD``, into ``build/views/eco``). ``make views`` ends by reading every view back with the tool that
consumes it, and ``make views-check`` does that alone.

===============================  ======================================================================
file                             contents
===============================  ======================================================================
``klamath_rbm.gds``              layout. The SRAM macros are empty cells, as the kit has no layout for
                                 them
``klamath_rbm.lef``              abstract: outline, pins, and obstructions on M1 to M9 over the whole
                                 block
``klamath_rbm_ss.lib``           timing model of mode ``func`` at SS (0.63 V, 100 C), from the
                                 extracted layout
``klamath_rbm_ff.lib``           timing model of mode ``func`` at FF, from the extracted layout
``klamath_rbm_ss_timing.tcl``    clock arrival inside the block and the block's own port slack at SS
``klamath_rbm_ff_timing.tcl``    the same at FF
``klamath_rbm.v``                netlist for timing, without supplies, fill and taps
``klamath_rbm_pg.v``             netlist for LVS, with supplies and every physical cell
``klamath_rbm.spef``             parasitics. The kit's extraction rules hold one corner, which SS and
                                 FF both read
``klamath_rbm_func.sdc``         constraints of mode ``func`` as the block was timed, with the budgets'
                                 reference register resolved
``klamath_rbm_shift.sdc``        the same for mode ``shift``
``pin_order.cfg``                the pin order file of the floorplan
``eco.tcl``, ``eco/``            the flow's repair stage on the routed database, and the functional
                                 ECO's scripts and patches, as they stand in the checkout
===============================  ======================================================================

Pins
----

The south edge carries 1,358 pins, west to east in the slice crossbar's
port order, alternating between M3 and M5 at an average pitch of 0.207 um.
The west edge carries 154 pins on M4, south to north, at 0.583 um. North
and east carry none. Within a group the ports follow their order in the pin
order file, and each bus runs from bit 0 upwards. The positions below are
pin centres in the block's own coordinates, measured along the edge from
the south-west corner.

=====  =========  ======================================================  =====  ==================
edge   group      ports                                                    pins   from, to (um)
=====  =========  ======================================================  =====  ==================
south  prod_aw    ``prod_aw*``                                             51     1.485, 11.817
south  prod_w     ``prod_w*``                                              291    12.012, 71.964
south  prod_b     ``prod_b*``                                              8      72.153, 73.596
south  mem_aw     ``mem_aw*``                                              61     73.809, 86.193
south  mem_w      ``mem_w*``                                               291    86.412, 146.364
south  mem_b      ``mem_b*``                                               10     146.565, 148.428
south  clk        ``clk``                                                  1      148.617
south  rst_n      ``rst_n``                                                1      148.812
south  mem_ar     ``mem_ar*``                                              61     149.049, 161.433
south  mem_r      ``mem_r*``                                               267    161.628, 216.636
south  cons_ar    ``cons_ar*``                                             51     216.837, 227.169
south  cons_r     ``cons_r*``                                              265    227.340, 281.916
west   hclk       ``hclk``                                                 1      2.364
west   hresetn    ``hresetn``                                              1      2.940
west   ahb        ``hsel haddr htrans hwrite hsize hwdata hready``         86     3.564, 53.244
                  ``hreadyout hrdata hresp``
west   scan       ``scan_en test_mode scan_in scan_out``                   66     53.820, 91.836
=====  =========  ======================================================  =====  ==================

Every port is used by the logic. Some memory port outputs are constant
by design (burst length, size, type, strobes, the low address bits and the
top ID bits), as *Klamath-RBM interface*, Memory port, describes. Their pins
are driven and must be connected.

Clocks and resets
-----------------

===========  =====  ======================  ==========================  ==============================
port         edge   functional              shift                       notes
===========  =====  ======================  ==========================  ==============================
``clk``      south  1.176 ns (850 MHz)      10 ns                       core clock
``hclk``     west   2.5 ns (400 MHz)        10 ns                       AHB-Lite fabric clock,
                                                                        asynchronous to ``clk``
``rst_n``    south  active low, asserted    bypassed by ``test_mode``   core reset, released through a
                    asynchronously                                      synchronizer
``hresetn``  west   active low, asserted    bypassed by ``test_mode``   fabric reset, released through
                    asynchronously                                      a synchronizer
===========  =====  ======================  ==========================  ==============================

The slice resets its crossbar and memory path with ``rst_n``, so both ends
of each AXI channel reset together. After ``rst_n`` rises the block sweeps
its tag banks for 256 cycles and keeps every AXI ready low until then. What
each reset alone does is given in *Klamath-RBM interface*, Resets.

The block's clock tree starts at its clock pins. The timing models carry
the tree inside them, so the slice times ``clk`` and ``hclk`` as propagated
clocks up to the pins and lets the models do the rest.

Port budgets
------------

Every interface is registered at the pins, and the slice gets the time
outside the block that the specification gives it. The budgets count from
the clock arrival at a register of the block near the mean of all its
registers, not from the clock pin. The slice's own port registers must
therefore be clocked that much later than the block's clock pin, and the
slice's tree is balanced to that point.

====================================  =======  =============  ============  ===============
ports                                 clock    outside, max   outside, min  driver and load
====================================  =======  =============  ============  ===============
``prod_*``, ``cons_*``                clk      470 ps         0 ps          BUFx4, 10 fF
``mem_*``                             clk      590 ps         0 ps          BUFx4, 10 fF
AHB-Lite (``hsel`` to ``hresp``)      hclk     1,375 ps       0 ps          BUFx4, 10 fF
``scan_en``, ``test_mode``,           clk      353 ps (30%)   0 ps          BUFx4, 10 fF
``scan_in[30:0]``,
``scan_out[30:0]``
``scan_in[31]``, ``scan_out[31]``     hclk     750 ps (30%)   0 ps          BUFx4, 10 fF
every port in mode ``shift``          its own  2,000 ps       0 ps          BUFx4, 10 fF
====================================  =======  =============  ============  ===============

The clock arrival after the clock pins was as follows in run
clean-first, the base revision's database from a clean-checkout
``make signoff``.
The budgets count from the register that the SDC names as reference for
each clock, one near the mean. The files ``klamath_rbm_ss_timing.tcl`` and
``klamath_rbm_ff_timing.tcl`` of each revision hold the figures that go
with its models.

=========  ======  ============  ===================================
clock      corner  mean          reference register, early to late
=========  ======  ============  ===================================
``clk``    SS      533.6 ps      496.7 to 570.5 ps
``clk``    FF      323.0 ps      301.8 to 344.3 ps
``hclk``   SS      53.9 ps       48.7 to 59.5 ps
``hclk``   FF      35.0 ps       32.2 to 38.3 ps
=========  ======  ============  ===================================

The models' input arcs include the specification's port driver (BUFx4) at
each data input, so that their setup and hold values, which are single
numbers, are taken at a realistic slew. The slice's own driver delay into
the pin then comes on top, which is pessimistic by a few picoseconds. The
clock pins carry no driver in the models.

The worst port slack of the flat block against these budgets, extracted,
in mode ``func``, was as follows in run clean-first. Every port
meets its budget.

=====================  ======  =========  =========  =========  =========
ports                  corner  in setup   in hold    out setup  out hold
=====================  ======  =========  =========  =========  =========
producer and consumer  SS      +13.6 ps   +14.1 ps   +451.5 ps  +51.2 ps
producer and consumer  FF      +289.2 ps  +11.2 ps   +571.6 ps  +14.0 ps
memory                 SS      +16.5 ps   +24.3 ps   +207.9 ps  +72.5 ps
memory                 FF      +223.8 ps  +17.0 ps   +373.6 ps  +23.1 ps
AHB-Lite               SS      +803.6 ps  +33.7 ps   +879.7 ps  +96.7 ps
AHB-Lite               FF      +916.7 ps  +10.9 ps   +963.1 ps  +47.2 ps
scan                   SS      +394.0 ps  +14.8 ps   +309.6 ps  +108.4 ps
scan                   FF      +556.1 ps  +8.7 ps    +474.4 ps  +64.1 ps
=====================  ======  =========  =========  =========  =========

The timing models give a different picture. The same ports timed through
them, in a wrapper whose port registers are clocked at the reference
arrival, read as follows.

=====================  ======  =========  =========  =========  =========
ports                  corner  in setup   in hold    out setup  out hold
=====================  ======  =========  =========  =========  =========
producer and consumer  SS      +49.2 ps   +49.3 ps   +438.4 ps  +149.2 ps
producer and consumer  FF      +310.3 ps  +30.8 ps   +569.9 ps  +65.6 ps
memory                 SS      +58.6 ps   +56.5 ps   +162.9 ps  +174.4 ps
memory                 FF      +248.1 ps  +37.6 ps   +357.3 ps  +76.4 ps
AHB-Lite               SS      +819.1 ps  +42.4 ps   +876.6 ps  +128.8 ps
AHB-Lite               FF      +924.8 ps  +15.2 ps   +962.4 ps  +64.0 ps
scan                   SS      +439.1 ps  +48.7 ps   +356.8 ps  +133.8 ps
scan                   FF      +577.4 ps  +26.8 ps   +504.2 ps  +77.7 ps
=====================  ======  =========  =========  =========  =========

A model holds one number for each setup and hold value and each clock to
output arc, where the flat block times early and late clock paths apart.
Through the models the inputs read up to 45 ps better than flat at SS, on
setup and hold alike, and hold at the outputs up to 102 ps better (the
model keeps only the late clock to output). Output setup reads up to 45 ps
worse. At the memory inputs the model shows +58.6 ps where the flat block
has +16.5 ps. So we use the models to place the block and build the slice's
tree, and we time the ports flat for sign-off. The netlist, SPEF and SDC
of the hand-off reproduce the block's own port slack to 0.1 ps.

Supplies
--------

The supply pins are the M9 straps, 1.6 um wide, which run from y = 1.071 to
177.129 um. Each net has 13 straps at a pitch of 21.6 um.

=====  ==================================  ======
net    strap centres (um)                  straps
=====  ==================================  ======
VDD    x = 15.664 + 21.6 k, k = 0 to 12    13
VSS    x = 4.864 + 21.6 k, k = 0 to 12     13
=====  ==================================  ======

The slice grid must join each strap at y = 11.88 + 21.6 j um, j = 0 to 7,
or more often. Those are the points from which the block's static drop is
computed at sign-off, so a sparser connection adds drop that the block's
figure leaves out. Signal routing inside the block uses M2 to M7, and the
M8 straps carry the current from the M9 pins to the M5 and M6 straps below.

The drops of the block and of the slice grid add. In run clean-first
the block's static drop at SS was 1.62% of VDD from those points, at the
stream table's bank 1, and 1.07% of VSS. The slice grid must keep its own
drop to the points within what is left of the rail's budget after the
block's share. The power behind that figure (112.2 mW on the workload at SS) includes 90.0 mW of SRAM
power estimated at 2.0 mW a macro, so the drop is an estimate too.

Scan
----

The block has 32 scan chains. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 30 hold the ``clk`` flops and chain 31 the
``hclk`` flops. In run clean-first the chains held 86 to 722 flops, 22,439
in all, chain 31 the 86 ``hclk`` flops. The scan flops have only an inverted
output, so a chain of odd length delivers its input inverted.

To shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at up to 100 MHz. ``test_mode`` bypasses the reset synchronizers.
In functional operation ``scan_en``, ``test_mode`` and every ``scan_in``
must be held at 0, and ``scan_out`` carries no meaning. The timing models
are of mode ``func``, in which ``scan_en`` is held at 0, so shift timing
across the boundary is done on the flat netlist with the SPEF and
``klamath_rbm_shift.sdc``.

Revisions
---------

Both revisions are delivered until encoder firmware approves the ECO. They
have the same outline, pins, power grid, macros and clock tree, so the slice
can take either one without changing its floorplan or its tree.

=========  ===================================================================
revision   global control register ``CTRL`` (0x000), bits [11:8]
=========  ===================================================================
base       reserved: read as zero, writes ignored
ECO        ``MARGIN``, read and write, reset 0
=========  ===================================================================

In the ECO revision, firmware sets ``MARGIN`` to hold refetch back
until a stream's occupancy is that many lines below its window. The margin
is set aside while a producer line of the stream waits for spill room, so a
producer line never waits for it (*Klamath-RBM interface*, Refetch). A margin of 0 gives the base
revision's port trace on every bench run. A write of ``CTRL`` that lowers
``MARGIN`` also sets every stream's retry flag, so a stream that was passed
over is tried again under the new margin. Any other write of ``CTRL``
leaves refetch as it was, so at margin 0 firmware can write ``SPILL_EN``
in traffic and still get the base revision's order. Because the base
revision reads the field as zero, firmware can tell the revisions apart by
writing a non-zero margin and reading it back.
The other fields of ``CTRL`` keep their meaning in both revisions, so
firmware writes ``SPILL_EN`` as before.

What was not checked
--------------------

- The views of both revisions were built on the RTL of commit 3d11fc7 and
  its ECO patch of then. The RTL has been repaired since (the tracker's
  spill rate, the producer and consumer ports' waits, the register error
  through a core reset, and in the ECO revision the margin's rule while a
  producer line waits and the retry flags on a control write), and the
  repaired RTL has no finished layout and no views yet. The figures below
  are those of the earlier RTL.
- Since the port repair, the producer port returns B in AW order per ID
  only, and the consumer port returns R in AR order per ID only, with
  bursts of different IDs passing each other and interleaving a whole line
  at a time (*Klamath-RBM interface*, Producer port and Consumer port). An
  ISP or encoder that relied on B or R in handshake order across IDs must
  use one ID or reorder by ID. The earlier views' port timing was taken on
  the ports before this change.
- The base revision was signed off on run clean-first, a clean-checkout
  ``make signoff``. Hold at FF passes by 3.3 ps inside the block, which
  leaves little for the slice's flat timing to take away.
- The ECO revision is not signed off. Its views are those of run
  eco-tenth, its revision of record, on clean-first's database
  (``make views-eco``, 94 of 95 read-backs passing): its route ends with
  one router violation, its sign-off misses setup at SS by 27.9 ps on 2
  endpoints and hold at SS by 11.5 ps on 1, and its memory inputs at SS
  miss their budget on the flat netlist by 27.9 ps (the base revision's
  tightest port is the producer and consumer inputs, +13.6 ps). Its
  outline, pins, power grid, macros and clock tree are the base revision's.
- Every figure that involves the SRAMs rests on their typical-only views
  with a 10% derate, and their power on 2.0 mW a macro. The derate covers
  the macros' delays and setup checks, and their hold checks use the
  typical value. Timing through the SRAMs, the power and the static drop
  are estimates.
- The timing models hold mode ``func`` only, and they read port slack up
  to 102 ps better than the flat block at SS (above).
- The figures in this note come from the base revision's views of run
  clean-first (``make views`` on its final database, every read-back
  passing).
