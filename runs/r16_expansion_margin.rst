r16: expansion margin at eight color slots
==========================================

Finding 20 of the design review was open. A fill in ``slice_tags`` starts
only while two color slots are free, and an expansion that finds no free slot
evicts a tile that no queued pixel and no issued quad holds. That a victim
then always exists at 8 slots was argued, and the pipeline model checked it
only at 3 and 4 slots with an admission rule that the RTL does not have. This
run checks the RTL's rule in a new Murphi model at 8 slots and drives the
case on the RTL with a new bench run. The RTL is unchanged.

Model
-----

``model/murphi/slice_expansion.m`` is the pipeline model with the RTL's slot
rules, 5 tiles as a scalarset, one position a tile, a tracker of 4 entries and
the four-entry pixel queue. Both loops write one edge after their read. Sizes
closer to the pipeline model did not finish within 300 s with two threads:

====================================================  ============================
Size tried                                            Result
====================================================  ============================
Tiles as a range, 2 positions, loops 3 and 9          Time-out at 300 s, over 12
                                                      million states
Scalarset, 2 positions, loops 3 and 9                 Time-out at 280 s, over 7
                                                      million states, 1 million
                                                      queued
Scalarset, 1 position, loops 3 and 3                  1,576,782 states, 191 s, no
                                                      error
Same, five-entry queue and tracker                    Stopped at 162 s, over 4.8
                                                      million states
Scalarset, 1 position, loops 3 and 1                  236,360 states, 28 s, no
                                                      error
Same, five-entry queue and tracker                    Stopped at about 150 s in the
                                                      liveness pass, 1.4 million
                                                      constraints left
Scalarset, 1 position, loops 1 and 1                  146,973 states, 18 s, no
                                                      error
====================================================  ============================

The deadlock variant has to finish too, since Rumur checks liveness only
after the whole state space is explored, so loops of one edge were kept.

The last size went into ``make model``, with three variants. The full target
passed in 483 s:

.. code-block:: text

   model: slice_expansion: ok, 146973 states, 791150 rules fired in 17s.
   model: slice_expansion_four_others: ok, 911341 states, 5041753 rules fired in 129s.
   model: slice_expansion_seven_slots: ok, 184875 states, 1015428 rules fired in 23s.
   model: slice_expansion_no_reserve: ok, 139574 states, 752133 rules fired in 17s.
   model: every model gave its expected result

With a five-entry queue and tracker, four other tiles are held and the slice
deadlocks. Tiles 0, 4, 2, 3 and 1 are filled, tiles 1, 3 and 0 expand into
the three free slots, and a pixel of tile 4 then needs an expansion with
tiles 1, 3, 2 and 0 held behind it. With 7 slots it deadlocks as well, so the
margin at 8 slots is one slot. Without the kept slot the model finds no
error, so the size of the pixel queue, not the kept slot, ensures the victim.

Bench
-----

The run ``expand_margin`` fills seven slots of each slice with cleared tiles
and then sends four tiles' quads back to back, each pixel gaining a third and
a fourth color. It passes on the RTL in 0.6 s, and ``make bench`` passes all
13 runs. A probe in a copy of the bench (slices 0 and 1, not committed) saw
eight expansions, five with no free slot, and at most two locked slots at any
of them. The run fails on bad inputs:

===============================================  ===================================
Input                                            Result
===============================================  ===================================
RTL                                              BENCH PASS
``slice_tags`` copy, fill with one free slot     68 pixel mismatches in each of
                                                 slices 1 and 3, 32 errors
``slice_tags`` copy, expansion slots counted     6 pixel mismatches at the first
as free                                          check, 25 errors
One expected sample bit flipped in the case      1 pixel mismatch
===============================================  ===================================

The existing runs ``expand`` and ``evict`` fail on both RTL copies too. The
first copy deadlocks nowhere: the expanded tile's refill takes its spare slot
from the two free ones, and with one free slot the expansion lines land in a
slot in use.

``signoff run signoff/jasper_rop.toml --only bench`` passed (16 of 16 items,
61 s, with the note that the runs took 46 s against 40 s).
The sign-off bench holds the twelve runs that the tool accepts, so
``expand_margin`` is not among them, and neither coverage nor mutants count
it.

Not checked
-----------

* The model at two positions a tile and at the real loop edges 3 and 9.
* The RTL's round-robin victim order in the model, which takes any victim.
* More than one other tile held at a victim search in the RTL, which no
  input reaches.
* ``make ci`` runs neither ``make bench`` nor ``make model``.
