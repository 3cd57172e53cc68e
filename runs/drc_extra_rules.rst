Extra DRC rules
===============

The kit's DRC deck has a main set of rules and a set of extra ones (``sg13g2_maximal.drc`` in the
kit). The sign-off leaves the extra ones out for a design of over 10,000 cells unless
``[decks] extra_rules`` is set, and releases 1.0 and 1.1 kept them off. Release 1.2 runs them in
its own configuration (``signoff/badalona_acq_straps.toml``) on the release 1.1 layout. The
release 1.0 configuration keeps them off, and says so, because its layout below TopMetal1 is the
same and the deck would add about 25 minutes to each whole run of it.

Run
---

We ran the deck alone first, with 4 jobs, on release 1.1's GDS (``build/eco_straps/9_final.gds``
from ``make pad-straps-gds``) in a copy of the working tree whose configuration had the extra
rules on, with ``signoff run ... --only drc``. The sign-off split the extra rules into six
scripts that ran side by side with the main deck, each on one core, and the longest of them
(the front-end and seal ring rules) took 39 minutes.

=======================================  ==============  ==============
Figure                                   extra rules     release 1.0
                                         on (1.1 GDS)    configuration
=======================================  ==============  ==============
KLayout rules run, density included      863             591
markers counted                          0               0
deck time                                2,554 s         1,195 s
markers where a bond pad meets its       699, not        699, not
I/O cell (Pad.fR, the kit's cells)       counted         counted
=======================================  ==============  ==============

The release 1.0 column is the drc check of the whole run of ``signoff/badalona_acq.toml`` in
the same session. The deck's item lines::

   extra rules on:   deck ran 863 KLayout rules, density; markers in build/signoff/drc_extra/drc
   release 1.0:      deck ran 591 KLayout rules, density; markers in build/signoff/full/drc
                     note: the kit's extra rules were not run: decks.extra_rules is false in a
                     design of over 10,000 cells

Result
------

No rule fired. Each of the six result files of the extra rules lists its rules and holds no marker.
They hold the latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1), further front-end rules (NWell,
Activ, gate, contact, implant, resistor, MIM, bipolar device and seal ring rules), further Metal1 to
Metal5 and Via1 to Via4 rules, the fill rules of every metal, and 44 slit rules (Slt). Since there
was no marker, no fix was drawn, the layout of release 1.2 is release 1.1's, and the ``[frozen]``
table is unchanged. The 699 Pad.fR markers lie inside the kit's bond pad and I/O cells, where the
sign-off notes them and does not count them, with the extra rules on and off alike.

In the fresh-clone ``make signoff`` of release 1.2 (``release_1_2.rst``), with 8 jobs, the deck of
the release configuration took 2,521 s and found no marker, against 1,030 s for release 1.0's
configuration in the same run.

Not run: the extra rules on release 1.0's own GDS, whose TopMetal1 and TopMetal2 differ from
release 1.1's by the straps and their fill.
