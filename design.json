{
  "top": "frcc",
  "files": [
    "rtl/frcc_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_link.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/cdc_word.sv",
    "rtl/cdc_state.sv",
    "rtl/dma_pass.sv",
    "rtl/serial_crc.sv",
    "rtl/rx_sampler.sv",
    "rtl/frame_decoder.sv",
    "rtl/frame_encoder.sv",
    "rtl/codec.sv",
    "rtl/gray_pointer.sv",
    "rtl/rx_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/serial_multiplier.sv",
    "rtl/sync_list.sv",
    "rtl/clock_sync.sv",
    "rtl/macrotick_gen.sv",
    "rtl/schedule.sv",
    "rtl/frame_monitor.sv",
    "rtl/lookup_reader.sv",
    "rtl/tx_scheduler.sv",
    "rtl/poc_control.sv",
    "rtl/protocol_engine.sv",
    "rtl/priority_encoder.sv",
    "rtl/buffer_status.sv",
    "rtl/interrupt_control.sv",
    "rtl/receive_channel.sv",
    "rtl/transmit_channel.sv",
    "rtl/transfer_engine.sv",
    "rtl/host_registers.sv",
    "rtl/ahb_slave.sv",
    "rtl/msg_handler.sv",
    "rtl/frcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frcc_tb",
    "files": [
      "tb/frcc_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/ring_master.sv",
      "tb/flexray_cluster.sv",
      "tb/frcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/clocksync.hex",
      "tests/cases/frames.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=receive",
      "+test=transmit",
      "+test=epoch",
      "+test=clocksync +first=0 +last=3",
      "+test=clocksync +first=4 +last=7",
      "+test=startup",
      "+test=short_nit",
      "+test=high_ids",
      "+test=duplicates",
      "+test=regressions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frcc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/frcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
