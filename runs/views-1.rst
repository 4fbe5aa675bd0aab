Run views-1: hold at the inputs through logic in the views check
================================================================

``make views check-views`` on the routed block of the current flow (final DEF sha256 ``31965a45cf27``), three
threads. With the block timed in OpenROAD the check failed on one figure::

    VIEWS FAIL slow corner: s_axi_wvalid hold is 0.8953 ns in the model and 0.8546 ns on the layout
    VIEWS slow corner: worst hold        difference +0.0407 ns (s_axi_wvalid)
    VIEWS fast corner: worst hold        difference +0.0162 ns (s_axi_wvalid)

Cause
-----

Both sessions apply the 5% derates alike (the NAND gate at the head of the path is 0.1794 ns in the session
that writes the model and 0.1793 ns in the check), take the same endpoint (``write_data[19]``) and the same
arcs, and the model's hold arc at zero slew (0.8453 ns, plus 0.05 ns uncertainty) is exactly what the flow's
timer gives on the layout. The two timers part at the ``sg13g2_a22oi_1`` in front of the register. Its B2
and A1 inputs carry the select and its complement from one NAND gate, and the flow's timer takes such inputs as
switching together. Its delay calculation takes 34.9 ps off the arc from B2 falling to Y rising (0.1361 ns
in the cell's table) and 25.2 ps off the slew, before derating.

==========================================  ==============  ==============
Path to ``write_data[19]``, slow            Model's timer   OpenROAD
==========================================  ==============  ==============
``sg13g2_a22oi_1`` B2 to Y                  0.0962 ns       0.1293 ns
``sg13g2_inv_1`` behind it                  0.0541 ns       0.0600 ns
Data path from the port                     0.6505 ns       0.6895 ns
Hold figure of ``s_axi_wvalid``             0.8953 ns       0.8546 ns
==========================================  ==============  ==============

With the joint switching turned off, the flow's timer read 0.8553 ns, within 1 ps of OpenROAD.

Fix
---

The model is right for the timer that wrote it and pessimistic for one without the effect, so the views were
left as they are. The check now times the routed block on the flow's timer, and the model in OpenROAD as
before. The tolerance is 5 ps on both sides, down from 40 ps on the pessimistic side. The integration notes
(Views check) give the derivation and the hold credit that a top timed in OpenROAD would read.

==================================  ==============  ==============
Worst difference, model less block  Before          After
==================================  ==============  ==============
Hold, slow                          +40.7 ps        -0.1 ps
Hold, fast                          +16.2 ps        +0.1 ps
Setup, slow                         +0.7 ps         +0.1 ps
Output maximum, slow                +2.8 ps         +2.2 ps
Clock latency, slow                 +0.6 ps         +0.1 ps
==================================  ==============  ==============

``make views check-views`` then passed. On a copy of the build folder, the planted fast model with the slow
corner's delays failed on 684 figures, and views written with the joint switching turned off failed on 24 hold
figures, ``s_axi_wvalid`` 40.0 ps optimistic.

Not checked: how sign-off's timer treats inputs that switch together, since the check compares the views with
the flow's own timing of the block, and the flat timing of a top against these views.
