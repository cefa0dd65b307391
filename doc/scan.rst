.. ============================================================================
.. scan.rst: scan flop swap, chain stitching and shift test
.. ============================================================================

==========================
IFEC decoder slice: scan
==========================

1 Design
========

Every flip-flop of ``ifec`` is a mux-scan flop (``SDFH``) of the same drive
and threshold voltage as the flop that synthesis chose. The flops form 16
chains between the ports ``scan_in[i]`` and ``scan_out[i]``. One chain holds
the ``aclk`` domain and the other 15 share the ``clk`` domain, so no chain
mixes clocks and no lockup latch is needed. ``scan_en`` drives the SE pin of
every scan flop and of every clock gate. From release 2.1 the layout of
``ifec`` also holds 43 spare SDFHx1 flops, one in each spare cell group,
which are placed after the chains are stitched, have every input tied low
and are on no chain.

The chains are given in the following table.

==========  =======  ==================================================
Chain       Clock    Flops
==========  =======  ==================================================
0 to 14     clk      The ``clk`` flops, split evenly (lengths differ by
                     one at most)
15          aclk     Every ``aclk`` flop, behind clock gates too
==========  =======  ==================================================

The SDFH cells have a QN output only. Each flop stores SI and drives its
complement to the next one, so a chain of odd length delivers the complement
of what was shifted in.

2 Flow
======

2.1 Steps
---------

Two scripts run in the layout session with the database loaded. They take no
arguments and are sourced from the repository root, as the following table
shows.

========================  ===============================  ===================================
Script                    Called                           Action
========================  ===============================  ===================================
``flow/scan_swap.tcl``    After the floorplan, before      Replaces each flip-flop by its
                          global placement                 scan twin, SE on ``scan_en``
``flow/scan_stitch.tcl``  After global placement, before   Orders and connects the chains,
                          detailed placement               writes the chain report
========================  ===============================  ===================================

The chain report is written to ``build/ifec/scan_chains.txt``. The
environment variable ``SCAN_CHAIN_REPORT`` gives another path.

2.2 Swap
--------

The twins are chosen by name and keep the Vt suffix (``_R``, ``_L``,
``_SL``), as given in the following table.

========================  ========================  ==================================
Flop in the netlist       Scan twin                 Note
========================  ========================  ==================================
``DFFHQNxN_ASAP7_75t_V``  ``SDFHxN_ASAP7_75t_V``    N = 1 to 3
``DFFHQx4``               none                      Has Q, and ``SDFHx4`` has QN only
``DFFLQN*``, ``DFFLQx4``  none                      Falling edge
``DFFASRHQNx1``           none                      No scan flop has a reset
Latches                   none
========================  ========================  ==================================

A cell without a twin stops the run with its instance name. Synthesis must
therefore keep ``DFFHQx4``, the falling-edge flops and the reset flops out of
the netlist. A clock gate whose SE is not on ``scan_en`` also stops the run.

The twin has two more pins than the flop, so it is created anew and the old
instance is deleted. The new instance keeps the name, placement and region
group of the old one, but handles to the old instances held by the caller are
no longer valid. Until the stitch, SI is tied to
the flop's QN net. This needs no tie cell and adds no load to ``scan_en``.

2.3 Stitch
----------

The clock pin of each scan flop is traced back through clock gates, buffers
and inverters to a port. A flop on ``clk`` joins chains 0 to 14 and a flop on
``aclk`` joins chain 15. A flop whose clock leads to another source or is
inverted on the way stops the run, and so does an ``SDFL`` flop.

The ``clk`` flops are sorted by x and cut into 15 stripes of equal count.
Within a stripe the chain climbs the west half by y and comes down the east
half, so both ends lie near the south edge where the scan ports are placed.
The stripes go to the chains from west to east in the order of the mean x of
their two ports, and the climb starts on the side of ``scan_in[i]``. While the ports are
unplaced, stripe k goes to the chain of index k in ascending order. The
``aclk`` flops form chain 15 in the same way.

A chain must not end on the first stage of a synchroniser, because the
sign-off crossing check fails on such a chain. A flop whose name contains
``sync`` at the end of a chain is exchanged with the nearest flop before it
whose name does not.

The RTL drives ``scan_out`` low through tie cells and port buffers. The
stitch takes each ``scan_out[i]`` off that net, connects it to the QN net of
the last flop and removes the drivers that are left without a load.

3 Chain report
==============

The report holds one line for each chain, with the columns of the following
table. Lines that begin with ``#`` are comments.

===========  ===========================================================
Column       Content
===========  ===========================================================
chain        Chain index i, from ``scan_in[i]`` to ``scan_out[i]``
clock        ``clk`` or ``aclk``
length       Number of scan flops on the chain
polarity     ``inverted`` for an odd length, else ``true``
first        Instance whose SI is on ``scan_in[i]``
last         Instance whose QN drives ``scan_out[i]``
===========  ===========================================================

4 Shift test
============

The shift test flushes every chain of a netlist written after the stitch.
It is run as::

    scripts/scan_shift_sim.tcl NETLIST [CHAIN_REPORT]

The report defaults to ``scan_chains.txt`` beside the netlist. The script
finds the kit under ``$FLOW_HOME`` and runs the simulator through
``tools/simulate.sh``.
Its work files go to ``scan_sim/`` beside the netlist.

The testbench holds ``scan_en`` at 1 and drives ``clk`` and ``aclk`` in
phase at 100 MHz. The functional inputs stay open, which is safe because
``scan_en`` also opens every clock gate. Each chain receives its own
pseudo-random sequence on ``scan_in[i]``, driven on the falling edge. At
every cycle from the chain's length L on, ``scan_out[i]`` must equal the bit
sent L cycles before, complemented when L is odd. The run lasts 64 cycles
past the longest chain.

A chain that shows a wrong or unknown bit is named with its clock, its
length and the first failing cycle, and the script exits with status 1. A
chain that is one flop longer or shorter than the report says fails too.

The netlist runs on the kit's cell models at zero delay. The kit has models
of its RVT cells only, and the script writes renamed copies for the LVT and
SLVT cells, which share their function. The SRAMs are the kit's empty
models, which no chain passes through.
