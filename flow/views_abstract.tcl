source flow/views_load.tcl
read_sdc constraints/flow.sdc

# met1 to met4 closed over the whole block
# The abstract otherwise follows the block's own shapes on every layer and
# leaves gaps between them open, into which the top would route. An
# obstruction over the die on each of these layers closes them, while met5
# keeps its outline of the straps.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef $views/$top.lef
