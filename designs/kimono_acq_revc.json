{
  "top": "kimono_acq",
  "files": [
    "build/revc/rtl/acq_pkg.sv",
    "build/revc/rtl/acq_reset_sync.sv",
    "build/revc/rtl/acq_clock_gate.sv",
    "build/revc/rtl/acq_sram_512x32.sv",
    "build/revc/rtl/acq_sram_256x32.sv",
    "build/revc/rtl/acq_metal_revision.sv",
    "build/revc/rtl/acq_axi_regs.sv",
    "build/revc/rtl/acq_capture.sv",
    "build/revc/rtl/acq_code_load.sv",
    "build/revc/rtl/acq_nco.sv",
    "build/revc/rtl/acq_averager.sv",
    "build/revc/rtl/acq_fft_quarter_cosine.sv",
    "build/revc/rtl/acq_twiddle_rom.sv",
    "build/revc/rtl/acq_fft_product.sv",
    "build/revc/rtl/acq_butterfly.sv",
    "build/revc/rtl/acq_fft_code_window.sv",
    "build/revc/rtl/acq_fft_ctrl.sv",
    "build/revc/rtl/acq_fft.sv",
    "build/revc/rtl/acq_peak_tracker.sv",
    "build/revc/rtl/acq_combiner.sv",
    "build/revc/rtl/acq_result_link.sv",
    "build/revc/rtl/acq_refine_wipe.sv",
    "build/revc/rtl/acq_refine_sums.sv",
    "build/revc/rtl/acq_refine_tap.sv",
    "build/revc/rtl/acq_tap_group.sv",
    "build/revc/rtl/acq_refine_best.sv",
    "build/revc/rtl/acq_refine_control.sv",
    "build/revc/rtl/acq_refine.sv",
    "build/revc/rtl/acq_refine_feed.sv",
    "build/revc/rtl/acq_sequencer.sv",
    "build/revc/rtl/kimono_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_axi",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kimono_acq_tb",
    "files": [
      "build/revc/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/revc/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/revc/tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "build/revc/tests/models/sky130_fd_sc_hd__conb_1.v",
      "build/revc/tb/acq_tb_pkg.sv",
      "build/revc/tb/acq_tb_axi.sv",
      "build/revc/tb/acq_tb_streams.sv",
      "build/revc/tb/acq_tb_results.sv",
      "build/revc/tb/kimono_acq_tb.sv"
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
      "+test=taps",
      "+test=full +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "acq_refine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/kimono_acq/config.mk",
    "sdc": [
      "constraints/kimono_acq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
