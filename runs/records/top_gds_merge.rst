=========================================================================
Top GDS: the bank drawn as its own GDS, the register files as black boxes
=========================================================================

1 Cause
=======

Three faults of the GDS merge showed in the top's sign-off decks, none
of them in the router's own checks.

The top's LVS and DRC reported "lsw_bank is not drawn as in its
library" (commit 51119a9, and again on the clean route of commit
945408e). The merge read the bank's GDS like a library, so each library
cell and via that the top's layout already held took the bank's copy of
its shapes a second time: the bank cell's flattened shapes on the
diffusion layer (7/0) counted 1,056,652 in the top's GDS against
528,326 in the bank's.

With that mended, one via still differed: both DEFs define a generated
via VIA_VIA56_3_2_66_58, named by its cuts, whose M6 enclosure is
0.230 um tall in the top and 0.218 um in the bank. The top's definition
drew every such via inside the bank.

With both mended, LVS passed (commit 581ba95, run top_rest) and the deck
found 124 M4.S.2 markers ("Min. horizontal spacing between M4 : 40nm"),
all at the pin edges of the three register files (60 at u_quad_hi, 32
at u_quad_lo, 32 at u_payload in the 131 windows judged). The merge
drew the register files' LEF pins and supply rails into the GDS, and
that LEF places pins in line with its own M4 rails, 24 nm from their
ends:

::

    PIN waddr_in[2]   RECT 0.000 20.784 0.024 20.808   (M4)
    VSS rail          RECT 0.048 20.736 8.312 20.832   (M4)

Every wire that reaches such a pin lies 24 nm from the rail. The bank's
own sign-off had judged 36 of its 98 windows and missed its u_node.

2 Fix
=====

The merge renames this level's own cells that share a name with a
block's, empties the block's placeholder and reads the block's GDS
with existing cells kept; and the register files, which the kit ships
without a layout, stay empty cells, as in the stock flow. The bank
cell in the top's GDS then equals the bank's GDS cell by cell.

========================== ============ ============ ============
Check                      51119a9      581ba95      7b2a341
========================== ============ ============ ============
Top gds/cells              lsw_bank     pass         pass
                           differs
Top LVS                    not traced   pass         pass
Top DRC M4.S.2             104          124          0
Bank DRC and LVS           pass         pass         pass
========================== ============ ============ ============

The decks of both levels at commit 7b2a341 ran as --only drc,lvs (runs
bank_decks and top_decks); the whole sign-offs follow in make signoff.
