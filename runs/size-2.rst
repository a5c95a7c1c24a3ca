size-2: the top's own cells against the hazard table size
=========================================================

The top was synthesized from the RTL of commit a861af2 with the partitions as their slow views, once with
``HAZ_ENTRIES`` at 8 (its value now) and once with the parameter's default edited to 16 in a copy of the
top's RTL outside the repository::

    HAZ_ENTRIES 8:  25225 cells, 6861 of them registers, area 43197.9
    HAZ_ENTRIES 16: 26523 cells, 7349 of them registers, area 43544.2

Each entry costs about 160 cells, so the range of 8 to 24 moves the top by about 2,600 cells, and 8 is the
value nearest the estimate of 12,000. The rest of the top's logic is about twice its estimate. By the
register names of the 8-entry netlist, the four hold queues hold 2,176 registers (four entries of a
128-bit image each, with masks and order flags), the completion merge 1,084, the output stages towards
the partitions 972, the per-die occupancy counters 512 and the hazard table 380. Function was neither
padded nor cut to reach a size.
