===================================
Hand-off views of the final layouts
===================================

``make handoff`` (799 s, beside flat timing) collected the views of the
final databases of runs ``engine_eco`` and ``top_rebuild`` in
``build/handoff``, at commit 162afda. This is not a release: the release
run from a clean checkout has not been made. The manifest below is the
``MANIFEST.tsv`` that ``flow/handoff/manifest.py`` wrote, copied here
unchanged (file, bytes, SHA-256). Equal hashes are expected for the three
SPEF files of a level, which hold one extraction, and for the top's
``func`` and ``bist`` constraints, which differ in comments only.

::

    file	bytes	sha256
    README.txt	1601	88a553c75b1ff4a2c5b60bb3e1fb462a4243443e2013d415020c77b8d92e5477
    ldpc_decoder/ldpc_decoder.gds	257314422	47b46345252dbbe0019cad34347d22a5b44af21144f414132bcd78360c15107e
    ldpc_decoder/ldpc_decoder.lef	409461	668ee437aef2edc22ba2510f794e3f803baa040730a4c7b0e5cdc4c7d681dec4
    ldpc_decoder/ldpc_decoder.v	31474311	f23ec94f26f2958272d45793047e057246f39554ada306392d20b47fa2c30b9c
    ldpc_decoder/ldpc_decoder_FF.lib	725594	f39a6a8060416f01d353342876dcf8deab971043222499ba5ee09055db7921b8
    ldpc_decoder/ldpc_decoder_FF.spef	51315978	99f169c17613c2842d9a008c0c7978446f73cb1a4402f024c3f0a84c5ffcf607
    ldpc_decoder/ldpc_decoder_SS.lib	728030	6a818d6e41d7c81474c6b24f8f3200922c86c238f40237b94fd1a4ac254b02d4
    ldpc_decoder/ldpc_decoder_SS.spef	51315978	99f169c17613c2842d9a008c0c7978446f73cb1a4402f024c3f0a84c5ffcf607
    ldpc_decoder/ldpc_decoder_TT.lib	726206	2728b73e8792ce0d02240d039c2c26e92b2f234f3168d9399b9f82c1e57ff875
    ldpc_decoder/ldpc_decoder_TT.spef	51315978	99f169c17613c2842d9a008c0c7978446f73cb1a4402f024c3f0a84c5ffcf607
    ldpc_decoder/ldpc_decoder_bist.sdc	430998	1e50d9733b5dd5388b246140cbe8fbd241cf1e986dbee540433fa4e2dc7d8b67
    ldpc_decoder/ldpc_decoder_func.sdc	430998	1e50d9733b5dd5388b246140cbe8fbd241cf1e986dbee540433fa4e2dc7d8b67
    ldpc_decoder/ldpc_decoder_pg.v	49305975	bc2f620d0b7d4e1c97c3940a15c8f3592cd1e0c053ba79234bd7d2e15ad011e4
    ldpc_decoder/ldpc_decoder_shift.sdc	347144	0973aee7d61df10f672f3e2d476b3070dd6f59c0f49b46da69cfd952ac128208
    ldpc_engine/engine_budgets.csv	2889	ea18fd9cb310e10feb1765932125833727b24c25d175424d21e545234297f5bf
    ldpc_engine/ldpc_engine.gds	169158640	d7410ebb7566f8c4ee091a312b8fb707894c66283816a9169dfd41131fd90f12
    ldpc_engine/ldpc_engine.lef	310385	f71cd81703ea4eef5fdefa492bd6415e18201564a7ba910c116dc04b8601bbf9
    ldpc_engine/ldpc_engine.v	34985151	8c50352bb7f38ee8ee659ab8076452e747e5457d7ddbccb43cf765ebfb63ff33
    ldpc_engine/ldpc_engine_FF.lib	184450	fe59555fb144ce21d53225730f5411031d5a6848ae6921497f47f9caf9f0e39c
    ldpc_engine/ldpc_engine_FF.spef	185183670	277cd3ea8d5690ea20ddc6ab601b40726ad1f2afbc17e2f460edcbb0d53b82b7
    ldpc_engine/ldpc_engine_SS.lib	184896	0711247316f741ef2dec34eea45a0ad25b587130dbcc6ec00d36f38d31598173
    ldpc_engine/ldpc_engine_SS.spef	185183670	277cd3ea8d5690ea20ddc6ab601b40726ad1f2afbc17e2f460edcbb0d53b82b7
    ldpc_engine/ldpc_engine_TT.lib	184746	e3d958f3009519552520582a55bacc8de6423084cc8494727ff57e6ca55ba7bc
    ldpc_engine/ldpc_engine_TT.spef	185183670	277cd3ea8d5690ea20ddc6ab601b40726ad1f2afbc17e2f460edcbb0d53b82b7
    ldpc_engine/ldpc_engine_bist.sdc	96502	6467ff4f138d5f9adb4fbdb29258295f9cba6ed987c21a22f37641bf3a3525e8
    ldpc_engine/ldpc_engine_context_bist.sdc	29396	3d4b2e9024d353a884be45dd297cc603b550b5a6d0f786f7fe1a1ea10790bbe0
    ldpc_engine/ldpc_engine_context_func.sdc	29396	21b37346281a83c9bf20588601adfb14befa30b1e8e38ade4822d428b99881b4
    ldpc_engine/ldpc_engine_context_shift.sdc	18896	3b322e695263a1bfb510d799c71214586ac45f28f87382ba0aa1cd1b81d36869
    ldpc_engine/ldpc_engine_func.sdc	96502	6ecaed9782c433f0c67babec25cf443665b03742372c90638b55cc1be1579ace
    ldpc_engine/ldpc_engine_pg.v	52283727	bc967753bd721031abad2664f3e8724fc939a0720efca53f8c18b4af20753381
    ldpc_engine/ldpc_engine_shift.sdc	96070	ceffe42b3f7d273ae8ea292fd05245f647469cda8099dcb36a3acd897d5dd57d
