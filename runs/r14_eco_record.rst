r14: recording run of the ECO levels
====================================

``make signoff-full ECO=1 RECORD=--record`` for both grades on the working build of commit f8d52cd (the commit after it,
fc263e7, changed documents only), with the kit's extra DRC rules started beside it. Both levels gave SIGNOFF PASS, and
their figures went into ``runs/signoff.csv`` (commit 535bbbd)::

    figures: ... power_mw=47.934 period_ns=7.69 setup_slack_ns=0.16772 hold_slack_ns=0.09444 ...
    SIGNOFF PASS fbd_130_eco: 31 passed; not applicable: rebuilt, levels, record
    figures: ... power_mw=42.725 period_ns=8.7 setup_slack_ns=0.71911 hold_slack_ns=0.08807 ...
    SIGNOFF PASS fbd_eco: 31 passed; not applicable: rebuilt, levels, record

Reading the report's figures against release 2.0 showed one that no check bounds but that the ECO had given away: the
clock skew rose from 0.190 to 0.489 ns in the 130 MHz level and from 0.219 to 0.406 ns in the 115 MHz level. New
registers had joined clock nets that drive clock gates and tree buffers besides registers. In the 130 MHz level
``north_read`` sat on ``clknet_leaf_74_clk`` with five of the label table's entry gates and a buffer, and so took the
clock one level earlier than the registers beside it.

The ECO stage now joins a register only to a leaf whose sinks are registers and no cell of the tree (commit eb95606).
With that, ``frozen``, ``electrical``, ``slack`` and ``clocks`` passed again on both levels, with the clock skew at
0.192 ns (130 MHz) and 0.219 ns (115 MHz), and setup and hold within 0.01 ns of the figures above, inside the record's
2% of the period. The extra DRC runs of this build were stopped, and the release run r15 and the extra rules ran on
the layouts of eb95606.
