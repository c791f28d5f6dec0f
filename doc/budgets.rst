Tile port budgets
=================

Every input of ``mlse_tile`` goes straight to a port register, and every
output comes straight from one, so a path across the tile's edge is one
register in the top and one in the tile. The 876.5 ps that the
903.5 ps cycle leaves after the 27 ps of setup uncertainty is split between the two.
The top's share is the external delay in the tile's constraints, counted
from the mean clock arrival at the tile's registers. The tile keeps the rest
for the wire from its pin to the port register, the register's setup and the
5% derate.

The top's share is its register's clock-to-output (about 70 ps for an LVT
scan flop at SS), the repeated wire at about 0.55 ps/um on M6, and 30 ps for
the offset between its register's clock and the tile's mean arrival, which
the top balances to the insertion delay in the tile's Liberty. The window
bits come from the previous-cycle and input registers in the north strip.
The symbols that wrap around come from the far end of the die, up to 600 um
away, so the window gets 450 ps. The reference levels and enables come from
the repeater register in the same half of the strip, under 300 um away, so
they get 300 ps. Scan and test inputs come from the east edge and take the
window's figure. On the way out, the top's output register lies just south
of the tile, under 20 um from its pins, so 250 ps leaves it room for a buffer
and its setup.

The minimum input delay of 40 ps is the fastest clock-to-output of a top
register at FF with a short wire. The minimum output delay is 0 ps.

==========================================================  ====  ========  ========
Ports                                                       Dir   Max (ps)  Min (ps)
==========================================================  ====  ========  ========
``win_data``, ``win_valid``                                 in    450       40
``ref_level``, ``ref_load``, ``mlse_en``, ``dfe_en``,       in    300       40
``sel_dfe``, ``rst_n``
``scan_en``, ``test_mode``, ``scan_in``                     in    450       40
``out_dec``, ``out_valid``, ``scan_out``                    out   250       0
==========================================================  ====  ========  ========

The top drives every tile input with a ``BUFx4_ASAP7_75t_R`` and loads every
tile output with 4 fF. The shift mode keeps the same figures in ps against
its 10 ns clock.
