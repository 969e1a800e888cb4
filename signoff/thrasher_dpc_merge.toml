# The rollback merge's own mutants: the whole bench of thrasher_dpc against mutants drawn only from the merge nodes, the
# merge, and the partition's own logic with its rollback FIFO, which the merge reads in place. The other modules are
# simulated as written; modules inside them need no entry.
include = ["signoff/thrasher_dpc.toml"]
name = "thrasher_dpc_merge"

[[mutants.keep]]
module = "dpc_clock_gate"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_fill"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_mbist"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_order"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_rb_pick"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_read_port"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_sram"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_tag_array"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_apb_regs"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_bist_ctrl"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_core_regs"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_credit_col"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_fill_dist"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_inv_bcast"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_poll_router"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_reset"
reason = "outside the rollback merge, whose mutants the whole configuration draws"

[[mutants.keep]]
module = "dpc_rsp_merge"
reason = "outside the rollback merge, whose mutants the whole configuration draws"
