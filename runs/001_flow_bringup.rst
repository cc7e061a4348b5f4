001 Flow bring-up
=================

These runs were made on an early netlist with the twelve macros behind their
wrappers and a few thousand cells, before the full RTL was in place. Each one
fixed a step of the flow that the later runs rely on.

Layout views
------------

The first DEF was written with the kit's technology LEF. ``signoff run --early``
could not read it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the router platform's copies of the technology, cell and 512x64
LEFs (and the kit's own 512x32 LEF, which the platform lacks). The kit's
technology LEF names its generated TopVia1 rule ``viaTop1Array``, the
platform's names it ``viagen56``, so vias from the grid did not resolve. The
flow settings now take every LEF and Liberty file from the platform where it
has one and from the kit otherwise, as sign-off does.

Tie cells
---------

With ``repair_tie_fanout`` in the floorplan stage, the grid check failed on
the connectivity of VDD (the router's message is kept in
tools/log_excerpts.rst). Of net VDD, 1,224 parts with 1,920 cell pins were cut off from the grid.

The new tie cells were put next to the macro pins that they drive, before any
legal placement, so their supply pins lay off the rails. The step moved to the
global placement stage, ahead of ``global_placement``, and the grid stage is
clean again.

Placement
---------

Plain global placement left a placed slack of -1.52 ns on the path from
``cd_ready`` through the load enable tree of the output registers, which
``repair_design`` alone does not shorten. Timing-driven global placement buffers
and sizes such trees while it places.

===========================  ===========  ===========
Placement                    WNS (ns)     TNS (ns)
===========================  ===========  ===========
``global_placement``         -1.519       -15.9
``-timing_driven``           +0.464       0.0
===========================  ===========  ===========

Global placement is now followed by a legalization in the same stage, so the
chains are stitched on legal places and the keep-out check holds from the
stage that CI stops at.
