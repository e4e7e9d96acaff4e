source($input, $top_cell)
report("metal spacing", $report)
tiles(60.um)
tile_borders(0.2.um)
threads($threads.to_i)

# kit rules M*.S.1 and M*.S.6: no two edges closer than 18 nm, whatever their lengths,
# and no two corners closer than 20 nm
{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  metal = input(number, 0)
  metal.space(18.nm, euclidian).output("#{name}.S.1", "#{name}: two edges closer than 18 nm")
  facing = metal.space(20.nm, projection).polygons
  metal.space(20.nm, euclidian).polygons.not_interacting(facing).output("#{name}.S.6", "#{name}: two corners closer than 20 nm")
end
