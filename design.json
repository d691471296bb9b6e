{
  "top": "ace_top",
  "files": [
    "rtl/ace_clock_gate.v",
    "rtl/ace_reset_sync.v",
    "rtl/mbist_collar.v",
    "rtl/ace_sram_1p_256x32.v",
    "rtl/ace_sram_1p_256x64.v",
    "rtl/ace_sram_1p_64x64.v",
    "rtl/ace_sram_2p_256x32.v",
    "rtl/ace_sync.v",
    "rtl/ace_sync_bus.v",
    "rtl/fifo.v",
    "rtl/lane_multiplier.v",
    "rtl/lane_walker.v",
    "rtl/lane.v",
    "rtl/mbist.v",
    "rtl/regs.v",
    "rtl/ring_chain.v",
    "rtl/ring.v",
    "rtl/rot_mult.v",
    "rtl/rot_seed.v",
    "rtl/rot.v",
    "rtl/score.v",
    "rtl/seq.v",
    "rtl/tap.v",
    "rtl/tlib.v",
    "rtl/ace_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ace_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/ahb_monitor.sv",
      "tb/axis_monitor.sv",
      "tb/pixel_source.sv",
      "tb/record_sink.sv",
      "tb/tap_driver.sv",
      "tb/ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +idcode=4ACE0001",
      "+test=half_rate +idcode=4ACE0001",
      "+test=idle +idcode=4ACE0001",
      "+test=bursts +idcode=4ACE0001",
      "+test=lines +idcode=4ACE0001",
      "+test=swap +tlib_race=writeback +idcode=4ACE0001",
      "+test=zeros +idcode=4ACE0001",
      "+test=step +idcode=4ACE0001",
      "+test=mbist +sram_fault1=g_lane[3].:dominant_and:90:9:8:1:1 +sram_fault2=g_bank[1].:stuck:33:40:1:1:1 +sram_fault3=u_tlib.:stuck:37:50:0:2:2 +sram_fault4=u_fifo.:or:200:16:17:2:2 +sram_fault5=g_bank[4].:and:255:62:63:4:4 +sram_fault6=g_lane[1].:stuck:0:0:0:4:4 +sram_fault7=g_bank[2].:stuck:100:5:0:5:5 +sram_fault8=g_lane[0].:stuck:17:12:1:5:5 +mbist_restart=1 +idcode=4ACE0001",
      "+test=resets +reset=core +idcode=4ACE0001",
      "+test=resets +reset=fabric +tlib_race=hresetn +idcode=4ACE0001",
      "+test=resets +reset=tap +idcode=4ACE0001"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ace_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ace.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
