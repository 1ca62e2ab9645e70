Partition rows between the register file pairs
==============================================

The first placement of ``mce_bank`` put no cell in the south half of the
partition. The four sub-bank register files stand there as two facing pairs,
and each pair's conflict queues and read-modify-write logic belong between its
two files, so the whole sub-bank datapath was pushed up against the north
half.

Cause
-----

The tap step was given ``-row_min_width 14`` at both levels, to drop the row
pieces that the known tap fault leaves without a tap. With the first outline
the gap inside each pair was 18.1 um, which after the 2 um keep-out on both
sides leaves row pieces of 14.09 um. The tap step dropped them as well:

.. code-block:: text

   with -row_min_width 14:  The initial 264 rows (340296 sites) were cut with 5 shapes for a total of 132 rows (144804 sites).
   without:                 The initial 264 rows (340296 sites) were cut with 5 shapes for a total of 396 rows (213576 sites).

Without the option, every row piece beside a macro ends in the kit's
``TAPCELL``, which the flow also uses as the endcap, so each piece carries a
tap at both ends and the fault does not arise in the partition.

Fix
---

The partition now keeps every row piece. Only the top drops pieces under
14 um, which are exactly the rows in its 12 um channels. The partition outline
also has a least width, four register files plus two gaps of 14 um of rows
and their keep-outs (69.44 um), so that the rows inside a pair can no longer
fall under the limit.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - row pieces
     - sites in rows
     - cells placed in the south half
   * - before
     - 6,720
     - 132
     - 144,804
     - 0
   * - after
     - 6,720
     - 396
     - 213,576
     - not placed
   * - after, present flow
     - 7,871
     - 396
     - 218,856
     - 2,660 of 9,176 instances

The first two rows are the same floorplan with and without the option. The
last is the present flow on the present partition netlist. The placed picture
in ``doc/images/mce_bank_placed.png`` shows the sub-bank logic between the
files of each pair.
