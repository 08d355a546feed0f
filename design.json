{
  "top": "restharrow_ifu",
  "files": [
    "rtl/ifu_back.sv",
    "rtl/ifu_bank_slice.sv",
    "rtl/ifu_boundary_marker.sv",
    "rtl/ifu_byte_class.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_code_buffer.sv",
    "rtl/ifu_csr_block.sv",
    "rtl/ifu_csr_bridge.sv",
    "rtl/ifu_cut_control.sv",
    "rtl/ifu_fetch_control.sv",
    "rtl/ifu_fill_unit.sv",
    "rtl/ifu_front.sv",
    "rtl/ifu_group_merge.sv",
    "rtl/ifu_length_decoder.sv",
    "rtl/ifu_micro_tlb.sv",
    "rtl/ifu_opcode_length.sv",
    "rtl/ifu_page_hash.sv",
    "rtl/ifu_page_versions.sv",
    "rtl/ifu_predecode.sv",
    "rtl/ifu_ram_bank.sv",
    "rtl/ifu_ram_tag.sv",
    "rtl/ifu_ram_version.sv",
    "rtl/ifu_redirect_queue.sv",
    "rtl/ifu_reset_sync.sv",
    "rtl/ifu_rotator.sv",
    "rtl/ifu_snoop_unit.sv",
    "rtl/ifu_stitch.sv",
    "rtl/ifu_sync_cell.sv",
    "rtl/ifu_trace_buffer.sv",
    "rtl/restharrow_ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2987,
      "target_ns": 1.2987
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "restharrow_ifu_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ifu_tb_pkg.sv",
      "tb/restharrow_ifu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/guest_code.hex",
      "tests/cases/guest_length.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=crossing",
      "+test=straddle",
      "+test=misses",
      "+test=backpressure",
      "+test=parity",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=records",
      "+test=versions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
