# The kit's deck, run flat in tiles on many threads. Its own mode lines ask for one hierarchical pass,
# which on the whole top stood for two hours at its latch-up rule (run drc-whole-1).
# The deck is read where the kit keeps it and its mode calls are redirected here, so its rules run
# unchanged. The border covers the deck's widest reach, the 30 um latch-up rule ACTIVE.LUP.1.

tile_um = ($tile_um || "100").to_f
border_um = ($border_um || "32").to_f
thread_count = ($thread_count || "8").to_i
skipped_layers = ($skip_layers || "").split(",").map(&:to_i)

deck_text = File.read($deck)[/<text>(.*)<\/text>/m, 1] or raise "no deck text in #{$deck}"
deck_text = deck_text.gsub("&lt;", "<").gsub("&gt;", ">").gsub("&quot;", "\"").gsub("&apos;", "'").gsub("&amp;", "&")
deck_line = File.read($deck)[/\A.*?<text>/m].count("\n") + 1

engine_tiles = method(:tiles)
engine_borders = method(:tile_borders)
engine_threads = method(:threads)
define_singleton_method(:deep) { }

# a layer left out reads as empty, so that the rules on it run on nothing and find nothing
engine_input = method(:input)
define_singleton_method(:input) { |*layer| skipped_layers.include?(layer[0]) ? polygons : engine_input.call(*layer) }
define_singleton_method(:tiles) { |*_| engine_tiles.call(tile_um.um) }
define_singleton_method(:tile_borders) { |*_| engine_borders.call(border_um.um) }
define_singleton_method(:threads) { |*_| engine_threads.call(thread_count) }

instance_eval(deck_text, $deck, deck_line)
puts "DECK FINISHED"
