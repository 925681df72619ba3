{
  "top": "nerine",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/clock_switch.v",
    "rtl/output_delay.v",
    "rtl/sram_sp64x64.v",
    "rtl/sram_2p1024x32.v",
    "rtl/frame_align.v",
    "rtl/sine_rom.v",
    "rtl/nco.v",
    "rtl/mixer.v",
    "rtl/phase_loop.v",
    "rtl/cic_integrator.v",
    "rtl/cic_comb.v",
    "rtl/downlink_rx.v",
    "rtl/config_regs.v",
    "rtl/line_writer.v",
    "rtl/uplink_framer.v",
    "rtl/adc_capture.v",
    "rtl/mbist.v",
    "rtl/sense_if.v",
    "rtl/nerine_analog.v",
    "rtl/nerine_core.v",
    "rtl/nerine.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "adc_clk", "period_ns": 10, "target_ns": 10},
    {"port": "dl_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "nerine_tb",
    "files": ["tb/nerine_tb.sv"],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=loop",
      "+test=lines",
      "+test=resets",
      "+test=bist",
      "+test=adc_phase",
      "+test=arming",
      "+test=realign",
      "+test=overflow",
      "+test=bist_length",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nerine_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "nerine_analog"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
