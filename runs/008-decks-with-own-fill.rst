DRC and LVS with the project's metal fill
=========================================

The GDS of the run 007 layout was streamed again at commit 80efbde, with the project's own
Metal1 to Metal5 fill and the kit's fill for Activ, GatPoly and the top metals, and the
sign-off ran its decks on it (``signoff run signoff/kleve.toml --only decks``).

The fill placed 1.16 million squares of 2 um in 70 s. Its own window figures, on the deck's
800 um windows, were:

=======  ===========  ===================
Layer    Density      Windows
=======  ===========  ===================
Metal1   44.6%        38.6% to 48.3%
Metal2   40.9%        31.6% to 50.7%
Metal3   53.0%        29.3% to 61.7%
Metal4   54.6%        33.5% to 61.0%
Metal5   53.2%        30.9% to 61.9%
=======  ===========  ===================

DRC then found nothing that counts, with density included: the only markers were the 893
where the kit's bond pads meet their I/O cells, which the sign-off notes and does not count.
LVS passed 25 of 25 items again, so the flat fill boxes short nothing. The pending row on metal
density matched nothing and was removed.

=============  ==========================  ===========
Check          Run 007 (kit's metal fill)  Run 008
=============  ==========================  ===========
drc            5 density rules failed       pass
lvs            pass                        pass
=============  ==========================  ===========
