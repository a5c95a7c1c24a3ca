# The kit's deck on a whole stream, one part of its rules per run, so that parts can run side by side.
# The deck is read where the kit keeps it, and only its mode calls and its output lines outside the
# part are changed here: the rules of the part run as written.
#
# rules: a Ruby regular expression on the rule names of the part (all rules when empty)
# mode: deep runs the deck's own hierarchical pass, tiles runs it flat in tiles on many threads

rule_pattern = Regexp.new($rules || "")
mode = $mode || "deep"
tile_um = ($tile_um || "100").to_f
border_um = ($border_um || "2").to_f
thread_count = ($thread_count || "8").to_i
mode == "deep" || mode == "tiles" or raise "mode must be deep or tiles, not #{mode}"

deck_file = File.read($deck)
deck_text = deck_file[/<text>(.*)<\/text>/m, 1] or raise "no deck text in #{$deck}"
deck_text = deck_text.gsub("&lt;", "<").gsub("&gt;", ">").gsub("&quot;", "\"").gsub("&apos;", "'").gsub("&amp;", "&")
deck_line = deck_file[/\A.*?<text>/m].count("\n") + 1

# rule lines outside the part become blank, so that line numbers in the log stay the deck's.
# One rule has a blank name, and its description starts with the name.
lines = deck_text.lines
lines.each_with_index do |line, index|
  next unless line =~ /\.output\(/
  name = line[/\.output\(\s*"([^"]*)"/, 1].to_s.strip
  name = line[/\.output\(\s*"[^"]*"\s*,\s*"([^" :]+)/, 1].to_s if name.empty?
  name = name.split.first.to_s
  name.empty? and raise "deck line #{deck_line + index}: no rule name"
  line.count("(") == line.count(")") or raise "deck line #{deck_line + index}: a rule over several lines"
  if name.include?('#{') || rule_pattern.match?(name)
    puts "RULE RAN #{deck_line + index} #{name}"
  else
    puts "RULE LEFT #{deck_line + index} #{name}"
    lines[index] = "\n"
  end
end
$stdout.flush

# derived layers that no remaining line reads are not built either
first = lines.index { |line| line =~ /info\("DRC section"\)/ } or raise "no DRC section in #{$deck}"
assignment = /\A\s*\(?\s*([a-z]\w*(?:\s*,\s*[a-z]\w*)*)\s*\)?\s*=(?!=)/
loop do
  dropped = false
  (first...lines.size).each do |index|
    names = lines[index][assignment, 1]&.split(/\s*,\s*/) or next
    used = /\b(?:#{names.join("|")})\b/
    forget = /\A\s*(?:#{names.join("|")})\.forget\s*\z/
    next if (first...lines.size).any? { |other| other != index && lines[other] =~ used && lines[other] !~ forget }
    (first...lines.size).each { |other| lines[other] = "\n" if other == index || lines[other] =~ forget }
    dropped = true
  end
  break unless dropped
end
deck_text = lines.join

engine_tiles = method(:tiles)
engine_borders = method(:tile_borders)
engine_threads = method(:threads)
define_singleton_method(:threads) { |*_| engine_threads.call(thread_count) }
if mode == "tiles"
  define_singleton_method(:deep) { }
  define_singleton_method(:tiles) { |*_| engine_tiles.call(tile_um.um) }
  define_singleton_method(:tile_borders) { |*_| engine_borders.call(border_um.um) }
end

instance_eval(deck_text, $deck, deck_line)
puts "DECK FINISHED"
