build/sauger_tile/sauger_tile_slow.insertion
build/sauger_tile/sauger_tile_fast.insertion
