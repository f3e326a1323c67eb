{
  "top": "acq_refine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_refine_wipe.sv",
    "rtl/acq_refine_sums.sv",
    "rtl/acq_refine_tap.sv",
    "rtl/acq_tap_group.sv",
    "rtl/acq_refine_best.sv",
    "rtl/acq_refine_control.sv",
    "rtl/acq_refine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kimono_acq_tb",
    "files": [
      "rtl/acq_pkg.sv",
      "rtl/acq_reset_sync.sv",
      "rtl/acq_clock_gate.sv",
      "rtl/acq_sram_512x32.sv",
      "rtl/acq_sram_256x32.sv",
      "rtl/acq_metal_revision.sv",
      "rtl/acq_axi_regs.sv",
      "rtl/acq_capture.sv",
      "rtl/acq_code_load.sv",
      "rtl/acq_nco.sv",
      "rtl/acq_averager.sv",
      "rtl/acq_fft_quarter_cosine.sv",
      "rtl/acq_twiddle_rom.sv",
      "rtl/acq_fft_product.sv",
      "rtl/acq_butterfly.sv",
      "rtl/acq_fft_code_window.sv",
      "rtl/acq_fft_ctrl.sv",
      "rtl/acq_fft.sv",
      "rtl/acq_peak_tracker.sv",
      "rtl/acq_combiner.sv",
      "rtl/acq_result_link.sv",
      "rtl/acq_refine_feed.sv",
      "rtl/acq_sequencer.sv",
      "rtl/kimono_acq.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "tests/models/sky130_fd_sc_hd__conb_1.v",
      "tb/acq_tb_pkg.sv",
      "tb/acq_tb_axi.sv",
      "tb/acq_tb_streams.sv",
      "tb/acq_tb_results.sv",
      "tb/kimono_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=twin",
      "+test=chain",
      "+test=noise",
      "+test=wrap",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=drops +seed=5",
      "+test=taps"
    ],
    "instance": "dut.u_refine"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/acq_refine/config.mk",
    "sdc": [
      "constraints/acq_refine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
