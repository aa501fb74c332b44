// Sumbing-TFE shared sizes
package tfe_pkg;

  // Clients per partition, 12 to 20
  parameter int CLIENTS = 16;

  parameter int PARTITIONS = 8;
  parameter int INSTRUMENTS = 2048;
  parameter int INDEX_W = 11;
  parameter int CLIENT_W = 5;
  parameter int LOCATE_W = 16;
  parameter int PAYLOAD_W = 64;
  parameter int TYPE_W = 8;
  parameter int UPDATE_W = 96;
  parameter int FEED_W = 256;

  // Memory counts per partition
  parameter int SUB_MACROS = (CLIENTS + 15) / 16;
  parameter int PEND_MACROS = 4 * SUB_MACROS;
  parameter int LVS_MACROS = 4;
  parameter int ORD_MACROS = (CLIENTS + 3) / 4;
  parameter int MACROS = LVS_MACROS + SUB_MACROS + PEND_MACROS + ORD_MACROS;

  // Scan chains
  parameter int PART_CHAINS = 12;
  parameter int TOP_CHAINS = 4;
  parameter int CHAINS = PARTITIONS * PART_CHAINS + TOP_CHAINS;

  // Feed message types
  parameter logic [7:0] TYPE_UPDATE = 8'h55;
  parameter logic [7:0] TYPE_IMAGE = 8'h49;

endpackage
