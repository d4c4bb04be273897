Run 61: the crossing check without the entry for the bridge's sample of rst_n
==============================================================================

On the working tree of commit 8e38645's layout (release 1.7's RTL, with ``u_apb_bridge.compute_seen``)
and the configuration of the next commit, from which the ``other`` entry for ``rst_n`` into
``u_apb_bridge.compute_seen`` is gone: ``signoff run signoff/pda.toml --only crossings --out
build/check-cross-old`` (23 s)::

    FAIL  crossings    5 of 6 items passed, 23 s
            fail reset/rst_n: rst_n to u_apb_bridge.compute_seen: stage 1 of 2 (u_apb_bridge.compute_seen) must feed one flip-flop of its own clock and nothing else, and feeds u_apb_bridge.apb_prdata[0], u_apb_bridge.apb_prdata[10], u_apb_bridge.apb_prdata[11] and 35 more

So the sign-off crossing check refuses the one-flop sample once no entry names it. The mended RTL has
no such flop; the crossing check on its layouts is part of runs 62 to 64.

In the same tree, with the mended RTL: ``make check-reset-domains`` passes (2,704 sinks judged,
2,680 of them outside the synchronizer wrappers for the input ports they take), and ``make
check-reset-domains-case`` fails as it must on both patches: ``tests/faults/reset_domains.patch``
with 18 inputs, and ``tests/faults/reset_sample.patch`` with one::

    MISS  register u_apb_bridge.compute_seen (1 bits), pin D on pclk, outside the synchronizer wrappers, takes through logic the input port rst_n (a reset port, asynchronous to every clock)
