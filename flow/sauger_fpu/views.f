build/sauger_tile/sauger_tile.lef
build/sauger_tile/sauger_tile_slow.lib
build/sauger_tile/sauger_tile_fast.lib
