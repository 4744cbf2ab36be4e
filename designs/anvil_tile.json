{
  "top": "anvil_tile",
  "files": [
    "rtl/anvil_pkg.sv",
    "rtl/anvil_clock_gate.sv",
    "rtl/anvil_late_select.sv",
    "rtl/anvil_exec_copy.sv",
    "rtl/anvil_dest_read.sv",
    "rtl/anvil_exec_lza.sv",
    "rtl/anvil_pe_execute.sv",
    "rtl/anvil_pe_input_buffer.sv",
    "rtl/anvil_oldest_store.sv",
    "rtl/anvil_match_table.sv",
    "rtl/anvil_output_queue.sv",
    "rtl/anvil_own_queue.sv",
    "rtl/anvil_pe.sv",
    "rtl/anvil_link_buffer.sv",
    "rtl/anvil_switch_arbiter.sv",
    "rtl/anvil_switch.sv",
    "rtl/anvil_tile_control.sv",
    "rtl/anvil_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anvil_tb",
    "files": [
      "rtl/anvil_sync.sv",
      "rtl/anvil_reset_sync.sv",
      "rtl/anvil_reg_bridge_host.sv",
      "rtl/anvil_reg_bridge_core.sv",
      "rtl/anvil_reg_bridge.sv",
      "rtl/anvil_cfg_bus.sv",
      "rtl/anvil_run_control.sv",
      "rtl/anvil_bank_ram.sv",
      "rtl/anvil_bank.sv",
      "rtl/anvil_feeder.sv",
      "rtl/anvil_collector.sv",
      "rtl/anvil_edge_port.sv",
      "rtl/anvil_rob_ram.sv",
      "rtl/anvil_late_select.sv",
      "rtl/anvil_mem_unit.sv",
      "rtl/anvil_axi_master.sv",
      "rtl/anvil_iter_window.sv",
      "rtl/anvil.sv",
      "tb/anvil_reg_host.sv",
      "tb/anvil_axi_slave.sv",
      "tb/anvil_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=matching",
      "+test=credits",
      "+test=memory",
      "+test=window",
      "+test=collector",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=own",
      "+test=exchange"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anvil_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/anvil_tile/config.mk",
    "sdc": [
      "constraints/anvil_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fires_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The WaveScalar Architecture (Swanson et al.)"
    ]
  }
}
