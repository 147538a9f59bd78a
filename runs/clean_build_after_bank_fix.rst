Clean build after the bank route fix
====================================

A clean checkout of commit 68201b0 was built from an empty build folder as CI builds it, through routing and GDS at
every level.

What it found
-------------

* The transaction partition stopped at its floorplan: "Cannot place g_bank[3].u_entries.g_file[0] ... outside of
  the core". The bank's wider pin-edge halo made the bank 1.56 um wider, which narrowed the central column and so
  the transaction partition to 79.3 um. That holds one register file pair to a row, and four rows of 33.6 um did not
  fit the 134.19 um that the cell area gave. The outline now takes the macro rows' height as a floor, and a single
  pair is centred so that both side edges keep room for the event pins. The partition then placed at +58.0 ps and
  routed with 0 markers (+23.1 ps setup, +8.7 ps hold).
* The bank routed clean: 0 markers, +29.8 ps setup at SS, +8.2 ps hold at FF, 15,054 um2.
* The tile, on the routed partitions' views, missed by 29.8 ps after global route, on the network input path from
  ``rsp0_ready`` to ``u_response_0.pin_used[7]``. Two hold buffers and a rebuffer sit on that path (about 90 ps),
  put there by hold repair against the port's zero minimum input delay. Let through with a 50 ps gate, detailed
  routing ended at -24.3 ps, the ECO stage did not move it, and the final extraction found 9 open nets (among them
  ``scan_out[2]``).

============ ======== ========= ======= ========= ========
Level        Stage    Setup     Hold    Overflow  Markers
============ ======== ========= ======= ========= ========
lock_bank    final    +29.8     +8.2    0         0
txn_table    final    +23.1     +8.7    0         0
lock_tile    grt      -29.8     +8.9    0
lock_tile    route    -24.3     +8.2              
============ ======== ========= ======= ========= ========

What stands
-----------

CI builds and routes both partitions and builds the tile to placement on their routed views. The tile's route is
listed in signoff/pending. Its next run should take the hold buffers off the network input paths (a minimum input
delay that reflects the network's own clock-to-output, or repair that keeps these ports' setup), and find why the
scan outputs are left open.
