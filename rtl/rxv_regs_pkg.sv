// Register addresses and fixed values of the APB port.
package rxv_regs_pkg;

  // APB-DOMAIN REGISTERS
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_STATUS_CLR  = 12'h008;
  localparam logic [11:0] ADDR_CONN_SEL    = 12'h010;
  localparam logic [11:0] ADDR_CONN_ICD    = 12'h014;
  localparam logic [11:0] ADDR_CONN_MAXH2C = 12'h018;
  localparam logic [11:0] ADDR_CONN_FLAGS  = 12'h01C;

  // CORE REGISTERS
  localparam logic [11:0] ADDR_CONN_CMD        = 12'h020;
  localparam logic [11:0] ADDR_TEARDOWN        = 12'h024;
  localparam logic [11:0] ADDR_CONN_STATE      = 12'h028;
  localparam logic [11:0] ADDR_PDUS_RELEASED   = 12'h040;
  localparam logic [11:0] ADDR_PDUS_DROPPED    = 12'h044;
  localparam logic [11:0] ADDR_BEATS_DISCARDED = 12'h048;
  localparam logic [11:0] ADDR_R2T_OVERWRITES  = 12'h04C;

  // VALUES
  localparam logic [31:0] ID_VALUE = 32'h5258_0001;
  localparam int          STATUS_CLR_TD_DONE = 3;

endpackage
