Collar select fan-out at the first global placement
===================================================

The first global placement of the full RTL (commit ``bb3c3ce``, 16 tracker
entries, ``make global_place``) was timed in func mode at the slow corner
with placement parasitics and no timing repair. The worst path was not a
lookup path but the collars' select:

.. code-block:: text

   Startpoint: u_mbist.bist_ce$_SDFFE_PP1P_
   Endpoint: u_bank1_tag_a.u_macro (fakeram_256x128), wd_in[12]
        1    13   32   330 ^ u_mbist.u_select_buf/Y (BUFx4_ASAP7_75t_R)
        9    40  106   437 ^ _056842_/Y (BUFx2_ASAP7_75t_L)
       10    26  168   605 ^ _056843_/Y (BUFx2_ASAP7_75t_L)
       ...
                      1570   data arrival time
                      1091   data required time
                      -479   slack (VIOLATED)
   tns max -783560.00
   wns max -478.90

One flop in the controller drove the mux selects of all 16 collars, about
2,500 pins over the whole die, through the one named buffer that the mbist
mode holds by case analysis. The controller's address, enable and data bit had
the same reach, and in the mbist mode they are timed at 850 MHz too.

Fix
---

Each collar now registers the controller's signals next to its macro, and the
registered select passes a dont-touch buffer of the collar's own,
``u_select_buf``, which the mbist constraints hold at 1 (16 pins). The BIST
sequence is one cycle later, and the functional path through the collar is
unchanged. The BIST run measured over AHB stayed at 2,591 core cycles in the
bench (``+test=mbist``), since the extra cycle falls within the hclk sampling.

With the select held at 0 by case analysis on the same database, the rest of
func mode read:

.. code-block:: text

   tns max -253339.09
   wns max -351.48

Those paths are the core's own (RD compare into the decision registers,
admission counters, the tracker match) and are the subject of the next
record.
