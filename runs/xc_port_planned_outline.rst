xc_port: the planned outline
============================

``make flow-ci`` ran the partition's current RTL (``ROUNDS`` = 4) into the planned
150 x 75 um outline. Synthesis gave 76,096 cells, of which the egress adaptation is
58,244, and 11,100 um2 with the macros. The floorplan then stood at 104% of the core
before scan flops, taps, port buffers or repair, and macro placement stopped::

    Design area 11256 um^2 104% utilization.
    [INFO FLW-0911] scan: 5515 flops replaced, 6 of 89 clock gates moved onto scan_en
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The outline was sized for 19,000 cells and about 2,700 um2 of logic. At 54% after
routing, with the 8 to 24% that scan, the tree and repair add, the present logic
would need a core of about 21,000 to 24,000 um2, near 210 x 105 um. A trial at
220 x 110 um placed (see the run record of the first placement) but missed setup
by 236 ps in the adaptation loop.

Fix: none in the flow. The outline stays at the planned size in the configuration,
and CI fails here until the partition's logic comes within reach of it or the
outline is changed with the specification's floorplan.
