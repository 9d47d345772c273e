# ------------------------------------------------------------------
# slice_fast_tree.tcl  Clock tree made SLVT except one register's path
# ------------------------------------------------------------------
# Only the threshold voltage changes, so every routed wire still meets
# its pins and the extraction stays clean.
set block [ord::get_db_block]
set db [ord::get_db]

# Buffers on the path of the kept register stay regular VT
set kept [dict create]
set net [[[$block findInst {out_valid$_DFF_P_}] findITerm CLK] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  dict set kept [$inst getName] 1
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [$input getNet]
}

set swapped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [dict exists $kept [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "clock buffers swapped to SLVT: $swapped, kept: [dict size $kept]"
