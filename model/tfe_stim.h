/* Received-signal synthesis and ingress stream layout for the TFE cases */
#ifndef TFE_STIM_H
#define TFE_STIM_H

#include <stdint.h>

#include "tfe_model.h"

#define STIM_SAMPLE_RATE 15.36e6
#define STIM_MAX_USERS 80
#define STIM_MAX_SYMBOLS 400
#define STIM_BANDWIDTH 0.5625
#define STIM_PULSE_SPAN 8

struct stim;

uint64_t stim_random(uint64_t *state);
int32_t stim_freq_word(double hertz);
int stim_delay_word(double samples);

struct stim *stim_new(int lanes, uint64_t seed);
void stim_free(struct stim *stim);
void stim_noise(struct stim *stim, double sigma);
void stim_bandwidth(struct stim *stim, double fraction);

/* Users on the air; "id" is the block's user number */
int stim_user(struct stim *stim, int id, double delay, double doppler, double amplitude);
void stim_user_span(struct stim *stim, int user, int first_symbol, int last_symbol);
void stim_user_quiet(struct stim *stim, int user);
void stim_preamble(struct stim *stim, int user, int symbol, int offset);

/* Frame */
int stim_symbol(struct stim *stim, unsigned marker, int cp, int spacing);
int stim_fill(struct stim *stim, unsigned marker, int length, uint32_t sample, int spacing);
int stim_start(const struct stim *stim, int symbol);
int stim_samples(const struct stim *stim);

/* Packets and resets, placed after sample "at" (absolute index), "offset" cycles later */
#define STIM_OPEN 0x100u    /* packet flag: the last word goes without tlast */
void stim_packet(struct stim *stim, int at, int offset, const uint32_t *words, int count,
                 unsigned flags);
void stim_replica(struct stim *stim, int at, int offset, int user);
void stim_user_write(struct stim *stim, int at, int offset, int id, int active, int delay,
                     int32_t freq, unsigned flags);
void stim_gains(struct stim *stim, int at, int offset, unsigned kp_t, unsigned ki_t,
                unsigned kp_f, unsigned ki_f);
void stim_prach(struct stim *stim, int at, int offset, int id, int passes, int w0, int delay_offset,
                int32_t freq, unsigned flags);
void stim_read(struct stim *stim, int at, int offset, int id, unsigned target, unsigned flags);
void stim_reset(struct stim *stim, int at, int offset, int length);
/* A reset that follows the previous line after "gap" cycles with rst_core_n high */
void stim_reset_gap(struct stim *stim, int at, int offset, int length, int gap);
void stim_spread(struct stim *stim, int idle);

/* Signal, beats and the model run */
int stim_build(struct stim *stim);
struct tfe_model *stim_model(struct stim *stim);
const uint8_t *stim_replica_codes(const struct stim *stim, int user);
int stim_beats(const struct stim *stim, const struct tfe_beat **beats);
int stim_write(const struct stim *stim, const char *directory, const char *description);

#endif
