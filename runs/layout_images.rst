Layout pictures
===============

``doc/images/dpp_partition_routed.png`` and ``doc/images/moraine_dpp_routed.png``
are generated files. ``make doc-images`` draws each level's final DEF at 800
pixels with the layout viewer's ``save_image`` (``flow/partition/image.tcl``
and ``flow/top/image.tcl``), and cuts a 64-colour copy with ImageMagick's
``magick``, which keeps them under 150 kB. The committed copies are
the layouts of commit 376877a (runs p07 and t06). The top's picture is mostly
its TopMetal2 straps, which cover the partitions.
