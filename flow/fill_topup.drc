# Skagit-QM Metal2 and Metal3 fill top-up, after the kit's metal fill
#
# The kit's fill places 3.5 um and 1 um squares 1.5 um (Metal2) and 2 um
# (Metal3) apart. The first full DRC run found three 800 um windows over the
# SRAM column at 23.4 to 24.6% coverage against 25% (M2Fil.h, M3Fil.h). The
# gaps that fill leaves, 0.42 um clear of all drawn metal and fill, 1 um clear
# of TRANS and outside the no-fill and slit layers, get 1 um squares 0.42 um
# apart: the rules' least filler width and spacing (MnFil.a1, MnFil.b, MnFil.d).
#
# The keep-out (x0,y0,x1,y1 in um) gets no top-up, and the kit's Metal1 to
# Metal5 fill squares that overlap it are removed.
#
#   klayout -b -r flow/fill_topup.drc -rd input=IN.gds -rd topcell=TOP \
#     -rd keepout=X0,Y0,X1,Y1 -rd output=OUT.gds

source($input, $topcell)
deep

keepout = ($keepout || "").split(",").map { |value| Float(value) }
if keepout.size != 4 || keepout[0] >= keepout[2] || keepout[1] >= keepout[3]
  raise "fill_topup: keepout must be X0,Y0,X1,Y1 in um, not '#{$keepout}'"
end
keepout_area = polygon_layer
keepout_area.insert(box(*keepout))

edge_seal = input(39, 0)
trans = input(26, 0)
no_metal_fill = input(160, 0)
inside = edge_seal.holes
if inside.is_empty?
  raise "fill_topup: no seal ring (EdgeSeal) in #{$input}"
end

[[10, "Metal2"], [30, "Metal3"]].each do |number, name|
  blocked = (input(number, 0) + input(number, 2) + input(number, 22)).sized(0.42)
  blocked += input(number, 23) + input(number, 24) + no_metal_fill + trans.sized(1.0)
  room = inside - blocked - keepout_area
  pattern = fill_pattern("SKAGIT_#{name.upcase}_TOPUP").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  # From the global origin: a separate origin in each gap put squares off
  # the 5 nm grid (metal3_filler_Offgrid, 4,724 markers on route-b)
  room.fill(pattern, hstep(1.42), vstep(1.42))
  log("fill_topup: #{name} done")
end

# Fill cells in the keep-out
layout = source.layout
top = source.cell_obj
keepout_box = RBA::DBox.new(*keepout).to_itype(layout.dbu)
fill_layers = [8, 10, 30, 50, 67].map { |number| layout.find_layer(number, 22) }.compact
fill_cells = {}
is_fill = lambda do |cell|
  fill_cells.fetch(cell.cell_index) do
    fill_cells[cell.cell_index] = cell.child_cells == 0 && !cell.bbox.empty? &&
      layout.layer_indexes.all? { |index| fill_layers.include?(index) || cell.shapes(index).is_empty? }
  end
end

overlapping = []
top.each_overlapping_inst(keepout_box) do |instance|
  overlapping << instance if is_fill.call(instance.cell)
end

# An array loses only its members in the keep-out
removed = 0
overlapping.each do |instance|
  cell = instance.cell
  kept = []
  instance.cell_inst.each_cplx_trans do |member|
    if cell.bbox.transformed(member).overlaps?(keepout_box)
      removed += 1
    else
      kept << member
    end
  end
  instance.delete
  kept.each { |member| top.insert(RBA::CellInstArray.new(cell.cell_index, member)) }
end
log("fill_topup: #{removed} Metal1 to Metal5 fill cells removed from the keep-out")

source.layout.write($output)
