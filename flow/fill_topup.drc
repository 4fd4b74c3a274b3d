# Skagit-QM Metal2 and Metal3 fill top-up, after the kit's metal fill
#
# The kit's fill places 3.5 um and 1 um squares 1.5 um (Metal2) and 2 um
# (Metal3) apart. The first full DRC run found three 800 um windows over the
# SRAM column at 23.4 to 24.6% coverage against 25% (M2Fil.h, M3Fil.h). The
# gaps that fill leaves, 0.42 um clear of all drawn metal and fill, 1 um clear
# of TRANS and outside the no-fill and slit layers, get 1 um squares 0.42 um
# apart: the rules' least filler width and spacing (MnFil.a1, MnFil.b, MnFil.d).
#
#   klayout -b -r flow/fill_topup.drc -rd input=IN.gds -rd topcell=TOP -rd output=OUT.gds

source($input, $topcell)
deep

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
  room = inside - blocked
  pattern = fill_pattern("SKAGIT_#{name.upcase}_TOPUP").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  # From the global origin: a separate origin in each gap put squares off
  # the 5 nm grid (metal3_filler_Offgrid, 4,724 markers on route-b)
  room.fill(pattern, hstep(1.42), vstep(1.42))
  log("fill_topup: #{name} done")
end

source.layout.write($output)
