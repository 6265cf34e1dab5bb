{
  "top": "fup",
  "files": [
    "rtl/fup_sync.v",
    "rtl/fup_reset_sync.v",
    "rtl/fup_clock_gate.v",
    "rtl/fup_ram_flit.v",
    "rtl/fup_ram_stage.v",
    "rtl/fup_reset.v",
    "rtl/fup_link_in.v",
    "rtl/fup_flit_store.v",
    "rtl/fup_extractor.v",
    "rtl/fup_hazard.v",
    "rtl/fup_stage_write.v",
    "rtl/fup_cmd_cdc.v",
    "rtl/fup_burst.v",
    "rtl/fup_passthru.v",
    "rtl/fup_revision.v",
    "rtl/fup_regs.v",
    "rtl/fup.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fup_tb",
    "files": [
      "model/fup_ref.sv",
      "tb/fup_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=slots +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=ready,malformed +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=merge,snapmerge,tablefill +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=cases +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=full +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=dense +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=lrst,linkreset +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=mrst +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=hrst +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=regs +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=workload +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3",
      "+test=rmw +mclk_ns=1.25 +hclk_ns=4.0 +id=46555003 +crossing_edges=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fup_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fup_flow.sdc"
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
