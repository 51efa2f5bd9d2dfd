Partition place 09: a chain of 40 buffers from placement repair
===============================================================

The first placement with the row merge's lanes fenced, the entry registers chosen on the data
side and the estimated wires fitted to the sign-off extraction missed setup by 2.571 ns
(TNS -303 ns). Before timing repair the placement estimate read -7.995 ns on the lanes' entry
registers, and repair brought that to -2.171 ns and then stopped with RSZ-0062. The worst path
left, from a lane's label register to ``split_increment``, held 40 ``sg13g2_buf_1`` in a row
(``rebuffer4728`` to ``rebuffer4752``), each driving only the next at 4 to 10 fF, which added
4.2 ns::

   5.176 v _26323_/Y (sg13g2_nand3_1)
   5.384 v rebuffer4752/X (sg13g2_buf_1)
   ...
   9.880 v _26324_/Y (sg13g2_nand2b_2)
  -2.571   slack (VIOLATED)

The same database timed with the platform's wires read -1.68 ns, so the chain, not the new wire
values, set the miss. Placement repair had left 463 ``rebuffer`` cells, 174 of them driven by
another.

The fix is the one the global-route stage already used, now a procedure of the flow
(``remove_stacked_buffers`` in flow/scripts/load.tcl): after each setup repair at placement and
at the clock tree, a buffer whose only load is another buffer within 20 um is taken out, and
the repair goes on by sizing alone.

==========================  ==============  ==============
placement (slow corner)     pair_place_09   pair_place_10
==========================  ==============  ==============
stacked buffers removed     0               84
worst setup                 -2.571 ns       -0.736 ns
setup TNS                   -303.4 ns       -99.6 ns
worst endpoint              split_increment entry_box D
==========================  ==============  ==============

The worst path of ``pair_place_10`` runs into a lane's entry register through its new data-side
select. Hold at placement (-0.696 ns) is repaired at the clock tree. Not checked: whether the
same chains form in the top's repair, which still uses its own scripts.
