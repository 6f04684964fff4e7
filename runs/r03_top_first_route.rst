================================================
Run 3: the top's first detailed route
================================================

1. Failure
==========

The first top flow on the routed slice's views (run T2) stopped in detailed
routing. Global routing overflowed by 3,480 tracks in the east channel, where
the APB request registers had been placed, and the router left 340
violations, all on the supply grid:

* TopVia2 cuts short and spaced too close at the centre taps, where a tap's
  bridge via array sat over a spine strap's own via array;
* 68 VSS shorts on TopMetal1, where the outer ring's jumpers reached 9.5 um
  over each slice;
* 32 TopVia1 cut conflicts at SRAM edges, where the SRAM grid's Metal5 straps
  ran 7.5 um past the macro into the rails' stacked vias.

2. Fix
======

The ring was moved 15 um off the core and its jumpers stopped 2 um short of
it. Tap bridges were kept clear of both rails' TopMetal1 straps. The SRAM
stack was moved half a strap pitch east, so that no SRAM edge lies under a
spine strap pair. Partial blockages of 10% cover both channels, and the
global-route adjustments were changed to 0.4 on Metal2, 0.1 on Metal3 and
Metal4 and 0.05 above (from 0.65, 0.5, 0.15 and 0.15), since the spine is
sparse. A 10 um SRAM keep-out with a 10 um macro-grid halo was tried and
dropped, because the grid generator then left 1,862 rail crossings without a
via.

The figures before and after are listed below.

=========================== ========= =========
Figure                      T2        T3
=========================== ========= =========
Global-route overflow       3,480     6
Router violations           340       0
Setup WNS, slow (ns)        n/a       +0.228
Hold, fast (ns)             n/a       +0.106
=========================== ========= =========

The six tracks of overflow in T3 lie on gcell edges that straddle the east
slices' inner corners at the channel, and no edge is short of real tracks.
