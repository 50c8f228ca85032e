===================================
Hand-off views of the final layouts
===================================

``make handoff`` (1,036 s, beside the top's scan simulation) collected the
views of the final databases of runs ``engine_slew`` and ``top_lockups`` in
``build/handoff``, at commit fa07218. This is not a release: the release
run from a clean checkout has not been made. The manifest below is the
``MANIFEST.tsv`` that ``flow/handoff/manifest.py`` wrote, copied here
unchanged (file, bytes, SHA-256). Equal hashes are expected for the three
SPEF files of a level, which hold one extraction.

::

    file	bytes	sha256
    README.txt	1601	88a553c75b1ff4a2c5b60bb3e1fb462a4243443e2013d415020c77b8d92e5477
    ldpc_decoder/ldpc_decoder.gds	257376158	e369b67f78e288d45283dd21d48c1ff0f17a8d5639b711ef59e476fbdadb7a9d
    ldpc_decoder/ldpc_decoder.lef	409461	668ee437aef2edc22ba2510f794e3f803baa040730a4c7b0e5cdc4c7d681dec4
    ldpc_decoder/ldpc_decoder.v	31476755	8e9757e98e0d4fd63cffbfe187b63b5c1a4f5a8cc8a4496a01ea11bcc65d692b
    ldpc_decoder/ldpc_decoder_FF.lib	725596	6ddef5a6387431f882c6dee2396f25d0e42b935b650bf16abbbccb55d177bcd4
    ldpc_decoder/ldpc_decoder_FF.spef	51330643	42bb405fab97172a41ce8445b9d41c2fa345b6038348e3eb91bf27cb72ddef07
    ldpc_decoder/ldpc_decoder_SS.lib	728033	0131be56f3c19b614bedc0fb140efa7a343f14c8316d8fdce44239df6edfd7fb
    ldpc_decoder/ldpc_decoder_SS.spef	51330643	42bb405fab97172a41ce8445b9d41c2fa345b6038348e3eb91bf27cb72ddef07
    ldpc_decoder/ldpc_decoder_TT.lib	726209	e6a66ddc1e5dc9384125e1bb599cbec494168e0730ec7f010e07f8fcae9401c7
    ldpc_decoder/ldpc_decoder_TT.spef	51330643	42bb405fab97172a41ce8445b9d41c2fa345b6038348e3eb91bf27cb72ddef07
    ldpc_decoder/ldpc_decoder_bist.sdc	430482	e8261bbc2870594a8ebee6ba16cfa8eb46be13f0bdd60656361420ee6c49327b
    ldpc_decoder/ldpc_decoder_func.sdc	430482	e8261bbc2870594a8ebee6ba16cfa8eb46be13f0bdd60656361420ee6c49327b
    ldpc_decoder/ldpc_decoder_pg.v	49310441	98557c7ddddb48d49c7465e107b85143cee98783eae0c2ee660d1381afd1ace6
    ldpc_decoder/ldpc_decoder_shift.sdc	388184	62edfd582a13489502663f44bbd502204fcfff9eba437dbd24889a8f82c373ca
    ldpc_engine/engine_budgets.csv	2889	ee2547382c04a0e5f02d314bf111bb4e0ff88bcbb3f2cc34953ee9dbc1ed196b
    ldpc_engine/ldpc_engine.gds	169177110	ded7999dce6c5152057dddc792ac15a5a5942e4c15974950223dddbaa84266a7
    ldpc_engine/ldpc_engine.lef	310385	f71cd81703ea4eef5fdefa492bd6415e18201564a7ba910c116dc04b8601bbf9
    ldpc_engine/ldpc_engine.v	34985288	42aeafb07965da55864d4be395dcd69af7c684465c6ce083816f8e03b7a7db7c
    ldpc_engine/ldpc_engine_FF.lib	184450	4bbbc012818a6f58ac7b4c06e260569482d3cc0484cdac1c42ce1b58a277bad1
    ldpc_engine/ldpc_engine_FF.spef	185213038	6a6beecf48057c74caec1c617f0bb23f89d7eb6b9368715d6ed8d07c8d89b9dc
    ldpc_engine/ldpc_engine_SS.lib	184896	7552bcd1d6dc157ddd9216da33197891d5408dc7fffc35647ed740e6250d9366
    ldpc_engine/ldpc_engine_SS.spef	185213038	6a6beecf48057c74caec1c617f0bb23f89d7eb6b9368715d6ed8d07c8d89b9dc
    ldpc_engine/ldpc_engine_TT.lib	184746	3057dc69fa0750f51012f003c948c22e022126b5c4b3119df2012548df3bc220
    ldpc_engine/ldpc_engine_TT.spef	185213038	6a6beecf48057c74caec1c617f0bb23f89d7eb6b9368715d6ed8d07c8d89b9dc
    ldpc_engine/ldpc_engine_bist.sdc	96502	6467ff4f138d5f9adb4fbdb29258295f9cba6ed987c21a22f37641bf3a3525e8
    ldpc_engine/ldpc_engine_context_bist.sdc	29383	e68467866441e5b5f78da7a21fcf3fb3d90e6e969f2dc5fb97be43601893655f
    ldpc_engine/ldpc_engine_context_func.sdc	29383	e16b4fe58115f8bd64b63b396d89767df09ca2e6e49b7e7ccceb23ea67c999f5
    ldpc_engine/ldpc_engine_context_shift.sdc	18883	1dd9cbf770042d010a39956e29bdc15a6c57b18cc182ae68d32bc27736b684fa
    ldpc_engine/ldpc_engine_func.sdc	96502	6ecaed9782c433f0c67babec25cf443665b03742372c90638b55cc1be1579ace
    ldpc_engine/ldpc_engine_pg.v	52283798	df3cd15b9b94376e5ca28cfb8615f7941db6349fd667a3421f44d5b280ab6502
    ldpc_engine/ldpc_engine_shift.sdc	96070	ceffe42b3f7d273ae8ea292fd05245f647469cda8099dcb36a3acd897d5dd57d
