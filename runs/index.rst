Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at SS in func with placement parasitics unless the stage
says otherwise. The record of each run follows the table.

====  ===========  ==============  ========  ==========  =======  ========  =====  ===========  ==================
run   commit       stage           WNS (ps)  TNS (ps)    hold     overflow  DRC    std um2      record
====  ===========  ==============  ========  ==========  =======  ========  =====  ===========  ==================
r01   before       synthesis       n/a       n/a         n/a      n/a       n/a    21,824       :doc:`r01_first_synthesis`
      880ee4c
r02   before       placement       -161.8    -2,992.4    not      n/a       n/a    24,291       :doc:`r02_first_placement`
      880ee4c                                            run
r03   880ee4c      mutants         n/a       n/a         n/a      n/a       n/a    n/a          :doc:`r03_mutant_reading`
r04   3f935e5      power grid      n/a       n/a         n/a      n/a       n/a    18,773       :doc:`r04_narrowed_placement`
                   (failed)                                                        (synthesis)
r04   853da8c      placement       -86.9     -1,192.2    not      n/a       n/a    20,637       :doc:`r04_narrowed_placement`
                                                         run
r05   8b7a71c      placement       +18.5     0           not      n/a       n/a    19,580       :doc:`r05_met_placement`
                                                         run
r06   cf20c48      mutants         n/a       n/a         n/a      n/a       n/a    n/a          :doc:`r06_mutants`
r11   r02 data-    clock tree      -241.8    -13,902.1   -458.5   n/a       n/a    n/a          :doc:`r11_clock_tree`
      base                                               (SS)
r12   r02 data-    global route    -303.8    -29,879.1   -164.4   0         n/a    n/a          :doc:`r12_global_route`
      base                                               (FF)
r13   r05 data-    clock tree      -94.2     -3,900      -216.5   n/a       n/a    n/a          :doc:`r13_clock_tree_options`
      base         (no repair)                           (SS)
r14   6ba544c to   routed,         -302.5    -3,037      -146.2   0         0      19,582       :doc:`r14_first_full_pass`
      238f27a      sign-off                              (shift
                   (SS, signoff)                         SS)                       (placed)
r15   a7f83ee to   routed,         +8.9      0           -284.7   0         0      19,594       :doc:`r15_balanced_tree`
      286b264      sign-off                              (shift
                   (SS, signoff)                         SS)                       (placed)
r16   286b264 to   routed,         -604.3    -65,010     -3.2     0         0      19,593       :doc:`r16_hold_buffer_tree`
      2db76f5      sign-off                              (FF)                      (placed)
                   (SS, signoff)
r17   b4ef837 to   routed,         -9.0      -9.0        +2.3     0         0      19,593       :doc:`r17_chain_order`
      7916482      sign-off                              (FF)                      (placed)
                   (SS, signoff)
r18   b0cf3e5,     repair on       +5.0      0           +2.4     0         0      19,593       :doc:`r18_eco_reroute`
      r17 data-    r17's wires,                          (FF)                      (placed)
      base         sign-off
                   (SS, eco)
r19   67fc275      empty build     -3.9      -3.9        +0.1     0         0      19,593       :doc:`r19_clean_rebuild`
                   to sign-off                           (FF)                      (placed)
                   (SS, signoff)
r20   be0428f      empty build     +4.2      0           +1.1     0         0      19,593       :doc:`r20_swap_closure`
                   to sign-off                           (FF)                      (placed)
                   (SS, signoff)
r21   3e7e6c6 to   r20's place-    +3.6      0           +2.5     0         0      19,593       :doc:`r21_clock_tree`
      9016f89      ment, tree                            (FF)                      (placed)
                   attempts to
                   sign-off
                   (SS, signoff)
r22   e6644c7      clean check-    +3.6      0           +2.5     0         0      19,593       :doc:`r22_clean_rebuild`
                   out, empty                            (FF)                      (placed)
                   build, make
                   signoff; the
                   release run
                   cut off
                   (SS, signoff)
r23   e6644c7      clean check-    +3.6      0           +2.5     0         0      19,593       :doc:`r23_release`
                   out, empty                            (FF)                      (placed)
                   build, make
                   signoff and
                   --release:
                   release 1.0
                   (SS, signoff)
r24   f296ef8,     SRAM clock      +9.2      0           +3.1     0         0      19,617       :doc:`r24_power_release`
      swap stage   gates; make                           (FF)                      (placed)
      on at        signoff in
      bb4e66d      two passes:
                   PASS, 36.86
                   mW (SS,
                   signoff)
r25   d39fc56      clean check-    +9.2      0           +3.1     0         0      19,617       :doc:`r25_release_1_1`
                   out, empty                            (FF)                      (placed)
                   build, make
                   signoff and
                   --release:
                   release 1.1,
                   36.86 mW
                   (SS, signoff)
r26   b56af47,     release 1.2     +8.8      0           +1.0     0         0      19,821       :doc:`r26_release_1_2`
      signoff at   RTL; make                             (FF)                      (placed)
      77cd4cd      signoff: FAIL
                   on rtl alone
                   (search limit;
                   alone: PASS);
                   not signed off
                   (SS, signoff)
r27   7c6ed8b      release 1.2     +4.0      0           +1.5     0         0      19,823       :doc:`r27_release_1_2`
                   RTL with the                          (FF)                      (placed)
                   second mends;
                   flow to views
                   only, no
                   sign-off yet
                   (SS, flow's
                   extraction)
r28   ecafc5d      release 1.2     +4.0      0           +1.5     0         0      19,823       :doc:`r28_hclk_align`
      (r27's       RTL: align                            (FF)                      (placed)
      database     stage on r27's
      from its     routed block;
      swap stage)  make signoff:
                   FAIL on one
                   pin's slew,
                   rtl open
                   (tool)
                   (SS, signoff)
====  ===========  ==============  ========  ==========  =======  ========  =====  ===========  ==================

.. toctree::
   :hidden:

   r01_first_synthesis
   r02_first_placement
   r03_mutant_reading
   r04_narrowed_placement
   r05_met_placement
   r06_mutants
   r11_clock_tree
   r12_global_route
   r13_clock_tree_options
   r14_first_full_pass
   r15_balanced_tree
   r16_hold_buffer_tree
   r17_chain_order
   r18_eco_reroute
   r19_clean_rebuild
   r20_swap_closure
   r21_clock_tree
   r22_clean_rebuild
   r23_release
   r24_power_release
   r25_release_1_1
   r26_release_1_2
   r27_release_1_2
   r28_hclk_align
