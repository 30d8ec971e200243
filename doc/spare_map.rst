Barnstaple-RTX spare map
========================

The block holds groups of spare cells for a later change made in metal only. Each group has 16 cells in two neighbouring rows, every input tied through the group's own ``conb_1`` and every output open, and every logic cell lies within 155 um of a group's centre. The mix, the distance and the way a spare is used in a change are given in the specification, section Spare cells.

Cells are named ``spare_REGION_N_KIND_I`` and their tie nets ``spare_REGION_N_hi`` and ``spare_REGION_N_lo``. A group's region is ``west`` where its centre lies west of the notch's west edge and ``east`` otherwise. Spares are FIXED in the DEF, are on no scan chain, and are marked dont_touch in the database. The hand-off folder carries the same map as ``spare_map.csv`` (one row for each group) and ``spare_map_cells.csv`` (one row for each cell).

.. include:: generated/spares.rst
