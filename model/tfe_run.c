/* Replays a case's stim.hex through the model and lists every job: tfe_run LANES DIRECTORY */
#include <stdio.h>
#include <stdlib.h>

#include "tfe_model.h"

int main(int argc, char **argv)
{
    char path[1024];
    char text[64];
    FILE *file;
    struct tfe_model *model;
    const struct tfe_job_note *jobs;
    int count, errors = 0;

    if (argc != 3) {
        fprintf(stderr, "usage: %s LANES DIRECTORY\n", argv[0]);
        return 2;
    }
    snprintf(path, sizeof path, "%s/stim.hex", argv[2]);
    file = fopen(path, "r");
    if (!file) {
        perror(path);
        return 2;
    }

    model = tfe_model_new(atoi(argv[1]));
    tfe_model_log(model, getenv("TFE_LOG") ? stdout : NULL);
    while (fscanf(file, "%63s", text) == 1) {
        struct tfe_beat beat;
        tfe_beat_decode(strtoull(text, NULL, 16), &beat);
        /* the generator's notes are not in the file, so timing-dependent reads may be reported */
        errors += tfe_model_beat(model, &beat);
    }
    fclose(file);
    errors += tfe_model_finish(model);

    jobs = tfe_model_jobs(model, &count);
    for (int j = 0; j < count; j++) {
        const struct tfe_job_note *n = &jobs[j];
        if (n->kind == TFE_JOB_PRACH) {
            printf("prach user %2d stamp %10u best %5d lane %2d quality %2d delay %6d\n", n->user,
                   n->stamp, n->best_h, n->peak, n->errors.quality, n->after.delay);
            continue;
        }
        printf("dmrs%d user %2d stamp %10u cp %2d delay %6d h0 %4d a0 %3d clipped %d peak %2d kc %2d",
               n->kind, n->user, n->stamp, n->cp, n->before.delay, n->grid.h0, n->grid.a0,
               n->grid.clipped, n->peak, n->kc);
        if (n->kind == TFE_JOB_DMRS2)
            printf(" e_t %5d delta %3d valid %d dn %6u dphi %6d e_f %6d freq %11d -> %11d",
                   n->errors.e_t, n->errors.delta, n->errors.freq_valid, n->errors.dn, n->errors.dphi,
                   n->errors.e_f, n->before.freq, n->after.freq);
        printf("\n");
    }
    printf("%d model errors\n", errors);
    tfe_model_free(model);
    return errors ? 1 : 0;
}
