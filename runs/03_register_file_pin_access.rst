..
   ============================================================================
   03_register_file_pin_access.rst
   Router markers at the page-version macro pins
   ============================================================================

==================================================
Run 03: router markers at the page-version pins
==================================================

1. Run
======

The first detailed route stopped after five rounds with 364 markers, all on
M4 and V5 along the pin edge of the two page-version macros in the east
column (x = 37.04 um).

::

    Violations left: 136 Metal Spacing on M4, 104 Lef58SpacingEndOfLine on M4,
      72 Short on M4, 46 Lef58EolKeepOut on M4, 4 Cut Spacing on V5, ...
      21 at ( 37.09 15.90 ) - ( 37.14 17.30 ): pins or wires hemmed in by
      obstructions or supply wires
    [WARNING DRT-9910] 364 violations are left after 5 rounds

2. Cause
========

The register file's signal pins stand on its edge, 0.024 um deep, and its M4
supply pins start 0.024 um behind them, outside its M4 obstruction, which
starts at 0.1 um. Every marker was a short, spacing or end-of-line fault
between a signal wire and those supply pins. The router had dropped its vias
onto the pins, on the M5 track at x = 37.068, which runs through the pins' far
side, and the M4 landings reached the supply pins. In the west column the
nearest M5 track ran 6 nm outside the pin edge, and the same pins routed
clean.

Three other causes were tried first and rejected by their counts.

===========================================================  ==============
Attempt                                                      Markers left
===========================================================  ==============
None (macros as placed)                                      364
Channel of rows, 10 um, between the two columns              426
M4 obstruction between the pins and the macro's obstruction  832
Routing channel free of cells between the columns            360
Vias kept inside pins on M1 to M3 only                       331
Macros moved so that an M5 track runs 6 nm outside the pins  0
===========================================================  ==============

3. Fix
======

``place_on_grid`` in the floorplan moves each macro by up to seven sites so
that the nearest track of the layer above its pins runs 6 nm outside the pin
edge. The east page-version column moved 0.27 um east, and the banks and tags
moved by up to 0.27 um. The channel and the obstruction were taken out again.

4. Not checked
==============

The banks and tags route clean with or without the move, since their M4
obstructions cover the strip behind the pins.
