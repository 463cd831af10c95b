Hold and clock-pin slew in the routed repair (runs 45 and 46)
=============================================================

Runs 40 and 41 failed sign-off's hold: the engine by 1.8 ps at FF, the top
by 8.8 ps at FF on four scan links (a register's QN wired straight to the
next register's SI). The routed ECO mends hold by Vt swaps on a path's cells,
and a direct link has none. The top's clock-pin slew failed too (75.9 ps at
TT against 60), because the ECO undid a faster Vt on the leaf's buffer that
cost hold.

Commit 33b9d62 gave the routed repair (``flow/route_fix.tcl``) two options:
``LZD_ROUTE_HOLD_ALL`` puts delay cells in front of every endpoint under the
hold target, on the session's own extraction, keeping ``LZD_ROUTE_HOLD_GUARD``
of setup at the cell's pin; ``LZD_ROUTE_CLOCK_SLEW`` gives the buffer of
register clock pins over the figure (SS) a faster Vt or a larger size. Runs 45
and 46 took the routed databases of runs 40 and 41 through that repair as the
flow runs it (``flow/route_fix.sh``: extraction, repair, routing of the changed
nets), the ECO (``flow/eco.tcl``), the finishing stage, and
``signoff run --only slack,clocks``, all at 4 threads, on copies of the
databases and outside make. Each used run 40's engine views.

Run 45: the engine (run 40's detailed route)
--------------------------------------------

Settings: hold target 10 ps, guard 15 ps, clock-pin slew 60 ps.

- The repair changed one clock buffer, ``clkbuf_4_13__f_clk_regs``, from
  BUFx8 at RVT to BUFx10 at SLVT (71.8 to 58.4 ps at SS), and put 250 delay
  cells on the endpoints under 10 ps (191, then 37, then 8 in three rounds;
  41 more were tried and taken out for setup). The session read hold +10.00 ps
  at FF afterwards.
- 158 nets changed and 250 new ones were routed. The first try stopped on
  DRT-1231 at ``u_copier.held_word[32]``'s SE pin, as in run 40; the second
  routed them in 35 minutes.
- The ECO started at -106.08 ps of setup and +6.80 ps of hold on its
  extraction and ended at +7.92 and +8.18 ps (405 Vt swaps: 32 leaves for
  port skew, 395 cells for setup, 25 registers, 1 for hold). Run 40's ECO had
  ended at -16.03 and -1.85 ps.
- Sign-off: hold passes at every corner in both modes, and sign-off asked for
  the pending hold row to go. Setup misses by 29.1 ps at SS on 343 endpoints,
  again ``rst_n`` into ``u_prob_store`` (the padded tree of run 40; the
  engine's reset is registered at its port from 37fe2b1 on). Port skew fails:
  69.9 ps against 55.55 at ``u_window/g_fifo[2].last_above``, clocked at 350.6
  ps against the port registers' mean of 420.5 ps, below the faster clock
  buffer. Run 40 read 46.8 ps there.

So the engine's repair now leaves clock buffers alone (9a57bbd); run 40's
engine read 58.9 ps of clock-pin slew at TT without that step.

Run 46: the top (run 41's first ECO, as its second repair)
----------------------------------------------------------

Settings: hold target 14 ps, guard 15 ps, clock-pin slew 60 ps, on run 41's
``5_4_eco.odb``, the database that the top's second repair starts from.

- Three clock buffers changed: ``clkbuf_4_13__f_pclk`` (64.3 to 59.9 ps at
  SS), ``clkbuf_4_2_0__13685_`` (81.4 to 75.0 ps, no larger driver left) and
  ``clkbuf_4_10__f__13686_`` (BUFx8 RVT to BUFx10 SLVT, 70.0 to 58.2 ps).
- 124 delay cells went on 124 endpoints in four rounds, none taken out; the
  session read hold +14.01 ps at FF and +20.75 ps at SS afterwards.
- 124 changed and 129 new nets were routed in 48.6 minutes (run 41's second
  repair took 28).
- The ECO read +7.75 ps of setup and +13.23 ps of hold before its swaps and
  +8.08 and +13.23 ps after them.
- Sign-off: setup and hold pass at every corner (figures: setup +8.1 ps,
  hold +13.2 ps), and sign-off asked for the pending hold row to go. Clock-pin
  slew still fails: 77.1 ps at TT on 2 of 4,092 pins, at
  ``u_merger.fifo_data[7][70]``, the leaf's far register, whose slew the wire
  sets; run 41 read 75.9 ps there with the smaller driver.

So the top's leaves are now split from 60 ps at the first routed repair
(``TOP_CLOCK_SPLIT``, 9a57bbd), which takes such a register to a buffer of its
own, and the hold rows of both levels left ``signoff/pending`` (6e49fa5).
